// Hit table: two register file macros banked by the top bit of the ray ID
module alloa_hit_table
  import alloa_pkg::*;
(
  input  logic                   clk,

  input  logic                   read_valid,
  input  logic [RAY_ID_BITS-1:0] read_ray,
  output logic [47:0]            read_data,

  input  logic                   write_valid,
  input  logic [RAY_ID_BITS-1:0] write_ray,
  input  logic [47:0]            write_data
);

  localparam int BANK_BIT = RAY_ID_BITS - 1;

  logic [63:0] bank_data [2];
  logic        read_bank_q;

  rtt_regfile_128x64 u_bank_0 (
    .clk           (clk),
    .read_enable   (read_valid && !read_ray[BANK_BIT]),
    .read_address  (read_ray[BANK_BIT-1:0]),
    .read_data     (bank_data[0]),
    .write_enable  (write_valid && !write_ray[BANK_BIT]),
    .write_address (write_ray[BANK_BIT-1:0]),
    .write_data    ({16'b0, write_data}),
    .write_mask    ({16'b0, {48{1'b1}}})
  );

  rtt_regfile_128x64 u_bank_1 (
    .clk           (clk),
    .read_enable   (read_valid && read_ray[BANK_BIT]),
    .read_address  (read_ray[BANK_BIT-1:0]),
    .read_data     (bank_data[1]),
    .write_enable  (write_valid && write_ray[BANK_BIT]),
    .write_address (write_ray[BANK_BIT-1:0]),
    .write_data    ({16'b0, write_data}),
    .write_mask    ({16'b0, {48{1'b1}}})
  );

  // Bank of the read in flight
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_q <= read_ray[BANK_BIT];
    end
  end

  assign read_data = read_bank_q ? bank_data[1][47:0] : bank_data[0][47:0];

endmodule
