module gate_monitor (
    input logic clk,
    input logic enable,
    input logic test_enable
);

    longint unsigned edges = 0;
    longint unsigned open_edges = 0;
    logic latched_enable;
    logic latched_test;

    // the cell's latch follows its inputs while clk is low and holds them through the high phase
    always_latch begin
        if (!clk) begin
            latched_enable = enable;
            latched_test = test_enable;
        end
    end

    always @(posedge clk) begin
        edges++;
        if (latched_enable === 1'b1 && latched_test === 1'b0)
            open_edges++;
    end

    final
        $display("GATE %m edges %0d open %0d", edges, open_edges);

endmodule
