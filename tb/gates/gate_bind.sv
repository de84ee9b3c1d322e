bind clock_gate gate_monitor u_gate_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
);
