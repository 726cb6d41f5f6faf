// Formal top that toggles the core clock on every solver step.
module fill_clock;

  (* gclk *) reg step;
  reg clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  fill_check u_check (
    .clk (clk)
  );

endmodule
