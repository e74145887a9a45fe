// Stand-in tester of ten stages that replays the lanes named in bits 15:0
module rtt_tester (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [159:0] in_tri,
  input  logic [137:0] in_ray,
  input  logic [15:0]  in_tq,
  input  logic         in_far_off,
  output logic         out_valid,
  output logic         out_replay
);

  logic [9:0] valid_pipe;
  logic [9:0] replay_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      replay_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[8:0], in_valid};
      replay_pipe <= {replay_pipe[8:0], in_valid && in_tri[in_ray[3:0]]};
    end
  end

  assign out_valid  = valid_pipe[9];
  assign out_replay = replay_pipe[9];

endmodule
