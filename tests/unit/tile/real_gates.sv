// Clock gates of the exact unit in every tile of the real-unit run
bind rtt_exact exact_gates #(.STOP(1'b1)) u_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .enable    ({u_divide.u_gate_result.enable, u_divide.u_gate_divide.enable, u_divide.u_gate_divisor.enable,
               u_gate_output.enable, u_gate_chain.enable, u_gate_edge_w.enable, u_gate_edge_v.enable,
               u_gate_edge_u.enable, u_gate_sum.enable, u_gate_sheared_c.enable, u_gate_sheared_b.enable,
               u_gate_sheared_a.enable, u_gate_shear_base.enable, u_gate_product.enable, u_gate_operand.enable,
               u_gate_input.enable, u_gate_unit.enable})
);
