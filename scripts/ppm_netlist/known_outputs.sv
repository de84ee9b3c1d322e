// Every cycle with an unknown output bit is counted, also where the bench
// compares nothing, such as the data of loose slots and words past the file.
module known_outputs (
    input logic        core_clk,
    input logic        cmd_ready,
    input logic        rsp_valid,
    input logic [31:0] rsp_data,
    input logic        axis_tvalid,
    input logic [31:0] axis_tdata,
    input logic [7:0]  axis_tuser,
    input logic        axis_tlast
);

    int cycles = 0;
    int stream_cycles = 0;
    int response_cycles = 0;
    int unknown = 0;
    bit clocked = 0;

    function automatic void note(string text);
        if (unknown < 10)
            $display("UNKNOWN at %0.3f us: %s", $realtime / 1000.0, text);
        unknown++;
    endfunction

    always @(posedge core_clk)
        clocked <= 1'b1;

    // outputs settle between edges, so they are read at the falling edge
    always @(negedge core_clk) begin
        if (clocked) begin
            cycles++;
            if ($isunknown({cmd_ready, rsp_valid, axis_tvalid}))
                note($sformatf("cmd_ready %b rsp_valid %b axis_tvalid %b", cmd_ready, rsp_valid, axis_tvalid));
            if (rsp_valid === 1'b1) begin
                response_cycles++;
                if ($isunknown(rsp_data))
                    note($sformatf("rsp_data %h", rsp_data));
            end
            if (axis_tvalid === 1'b1) begin
                stream_cycles++;
                if ($isunknown({axis_tlast, axis_tuser, axis_tdata}))
                    note($sformatf("axis_tlast %b axis_tuser %h axis_tdata %h", axis_tlast, axis_tuser, axis_tdata));
            end
        end
    end

    final
        $display("known outputs: %0d core cycles, %0d with axis_tvalid, %0d with rsp_valid, %0d unknown",
                 cycles, stream_cycles, response_cycles, unknown);

endmodule

bind shc_tb known_outputs u_known_outputs (
    .core_clk    (core_clk),
    .cmd_ready   (cmd_ready),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .axis_tvalid (axis_tvalid),
    .axis_tdata  (axis_tdata),
    .axis_tuser  (axis_tuser),
    .axis_tlast  (axis_tlast)
);
