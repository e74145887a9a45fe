// Stand-in exact unit. It takes one replay per INTERVAL cycles, answers in
// order after a random latency and holds each answer until it is taken. The
// triangle's bits 31:16 name the lanes that hit.
module rtt_exact (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_tri,
  input  logic [137:0] in_ray,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_hit,
  output logic [31:0]  out_dist,
  output logic [15:0]  out_tri_id,
  output logic [7:0]   out_ray_id
);

  localparam int INTERVAL = 16;
  localparam int DEPTH = 3;

  typedef struct packed {
    int          due;
    logic        hit;
    logic [31:0] distance;
    logic [15:0] tri_id;
    logic [7:0]  ray_id;
  } answer_t;

  answer_t answers [$];
  int      cycle;
  int      wait_cycles;

  assign in_ready   = wait_cycles == 0 && answers.size() < DEPTH;
  assign out_valid  = answers.size() > 0 && answers[0].due <= cycle;
  assign out_hit    = answers.size() > 0 && answers[0].hit;
  assign out_dist   = answers.size() > 0 ? answers[0].distance : '0;
  assign out_tri_id = answers.size() > 0 ? answers[0].tri_id : '0;
  assign out_ray_id = answers.size() > 0 ? answers[0].ray_id : '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      answers.delete();
      cycle       <= 0;
      wait_cycles <= 0;
    end else begin
      cycle <= cycle + 1;
      if (out_valid && out_ready) begin
        answers.pop_front();
      end
      if (in_valid && in_ready) begin
        answers.push_back('{due: cycle + 12 + int'($urandom_range(0, 24)),
                            hit: in_tri[16 + in_ray[3:0]],
                            distance: in_tri[63:32] ^ {24'h0, in_ray[7:0]},
                            tri_id: in_tri[159:144],
                            ray_id: in_ray[7:0]});
        wait_cycles <= INTERVAL - 1;
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end
    end
  end

endmodule
