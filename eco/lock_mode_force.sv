// Release 1.0's bench on the patched RTL with lock_mode held at 1 in every
// lane from time 0, so that the tracker keeps release 1.0's lock test alone.
// Release 1.0's bench masks LOOP[29] out of its read-backs, so it sees no
// register difference, and its cases expect release 1.0's behaviour.
// Bound into the bench by make eco-lock-mode-1; not part of the sign-off
// bench, which does not reach inside the design.
module lock_mode_force;
  initial begin
    force shc_tb.dut.u_lane0.u_lane_cfg.lock_mode = 1'b1;
    force shc_tb.dut.u_lane1.u_lane_cfg.lock_mode = 1'b1;
    force shc_tb.dut.u_lane2.u_lane_cfg.lock_mode = 1'b1;
    force shc_tb.dut.u_lane3.u_lane_cfg.lock_mode = 1'b1;
  end
endmodule

bind shc_tb lock_mode_force u_lock_mode_force();
