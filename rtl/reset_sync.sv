module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  logic test_mode_n;

  // in scan the reset port drives the functional flip-flops directly
  // the select is built from kit cells so that synthesis cannot fold the raw
  // reset into the synchronized one, and a held test mode cuts it structurally
  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (stage2_q),
    .Y  (rst_n)
  );

endmodule
