# Threshold-flavour mix of the routed levels
