# Liberty files of one corner, every flavour, cells first and memories last
source flow/kit.tcl
puts [join [concat [kit_libs [lindex $argv 0] $kit_layout_vts] [kit_macro_libs]]]
