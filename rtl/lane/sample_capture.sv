module sample_capture (
    input  logic              clk,
    input  logic              rst_n,
    input  logic signed [9:0] sample_i,
    input  logic signed [9:0] sample_q,
    output logic signed [9:0] captured_i,
    output logic signed [9:0] captured_q,
    output logic [23:0]       sample_count
);

    always_ff @(posedge clk) begin
        captured_i <= sample_i;
        captured_q <= sample_q;
    end

    // starts at all ones so that the first sample out of reset counts 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_count <= '1;
        else
            sample_count <= sample_count + 24'd1;
    end

endmodule
