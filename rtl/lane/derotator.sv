module derotator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [9:0]  sample_i,
    input  logic signed [9:0]  sample_q,
    input  logic [11:0]        sample_count,
    input  logic [23:0]        carrier_freq,
    input  logic               phase_clear,
    output logic signed [11:0] rotated_i,
    output logic signed [11:0] rotated_q,
    output logic [11:0]        lookup_count,
    output logic [11:0]        rotated_count
);

    logic [23:0]        phase_acc;
    logic signed [11:0] sine;
    logic signed [11:0] cosine;
    logic signed [9:0]  lookup_i;
    logic signed [9:0]  lookup_q;
    logic signed [11:0] lookup_sine;
    logic signed [11:0] lookup_cosine;
    // the shift drops the low bits and the result fits 12 bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // phase of the captured sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase_acc <= '0;
        else if (phase_clear)
            phase_acc <= '0;
        else
            phase_acc <= phase_acc + carrier_freq;
    end

    sine_table u_sine_table (
        .phase  (phase_acc[23:14]),
        .sine   (sine),
        .cosine (cosine)
    );

    assign sum_i = lookup_i * lookup_cosine + lookup_q * lookup_sine;
    assign sum_q = lookup_q * lookup_cosine - lookup_i * lookup_sine;

    // table stage, then the complex multiply
    always_ff @(posedge clk) begin
        lookup_i      <= sample_i;
        lookup_q      <= sample_q;
        lookup_sine   <= sine;
        lookup_cosine <= cosine;
        lookup_count  <= sample_count;
        rotated_i     <= sum_i[21:10];
        rotated_q     <= sum_q[21:10];
        rotated_count <= lookup_count;
    end

endmodule
