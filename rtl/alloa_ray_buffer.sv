// Ray buffer: one SRAM word per ray ID; loads take the port before writes
module alloa_ray_buffer
  import alloa_pkg::*;
(
  input  logic                    clk,

  input  logic                    load_valid,
  input  logic [RAY_ID_BITS-1:0]  load_id,

  input  logic                    write_valid,
  input  logic [RAY_ID_BITS-1:0]  write_id,
  input  logic [RAY_BITS-1:0]     write_ray,

  output logic [RAY_BITS-1:0]     read_ray
);

  logic                    macro_enable;
  logic                    macro_write;
  logic [RAY_ID_BITS-1:0]  macro_address;
  logic [31:0]             high_write;
  logic [31:0]             high_read;

  assign macro_enable = load_valid | write_valid;
  assign macro_write = write_valid & ~load_valid;
  assign macro_address = load_valid ? load_id : write_id;
  assign high_write = 32'(write_ray[RAY_BITS-1:128]);

  rtt_sram_256x128 u_low (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (write_ray[127:0]),
    .read_data    (read_ray[127:0])
  );

  rtt_sram7_256x32 u_high (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (high_write),
    .read_data    (high_read)
  );

  assign read_ray[RAY_BITS-1:128] = high_read[RAY_BITS-129:0];

endmodule
