module phase_loop (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [3:0]              k1,
    input  logic [3:0]              k2,
    input  logic [3:0]              activate,

    input  logic                    issue_valid,
    input  logic [1:0]              issue_branch,
    input  logic                    issue_pilot,

    input  logic [3:0][31:0]        lane_data,
    input  logic [1:0]              fetch_branch,
    output logic [7:0]              read_tag,
    input  logic                    entry_present,
    input  logic                    entry_valid,
    input  logic [1:0]              entry_branch,
    input  logic                    entry_pilot,
    input  logic                    entry_cp_last,
    input  logic                    entry_slot_last,
    input  logic                    entry_close,
    input  logic [7:0]              entry_tag,

    output logic                    pilot_read_valid,
    output logic [1:0]              pilot_read_branch,

    output logic                    z_present,
    output logic                    z_valid,
    output logic [1:0]              z_branch,
    output logic                    z_pilot,
    output logic                    z_cp_last,
    output logic                    z_slot_last,
    output logic                    z_close,
    output logic [7:0]              z_tag,
    output logic signed [12:0]      z_i,
    output logic signed [12:0]      z_q,

    input  logic                    scan_en
);

    // per-branch oscillator
    logic [3:0][15:0]        phi;
    logic [3:0][15:0]        nu;
    logic [3:0][11:0]        cosine;
    logic [3:0][11:0]        sine;
    logic                    phi_clk;
    logic                    nu_clk;
    logic                    cosine_clk;

    // one input register for all lanes; the branch is selected ahead of it so that the multiply starts from a local register
    logic [31:0]             read_word;

    always_ff @(posedge clk) begin
        read_word <= lane_data[fetch_branch];
    end

    assign read_tag = read_word[7:0];

    // derotation, first stage
    logic signed [11:0]      x_i;
    logic signed [11:0]      x_q;
    logic signed [11:0]      branch_cos;
    logic signed [11:0]      branch_sin;
    logic signed [23:0]      product_ic;
    logic signed [23:0]      product_qs;
    logic signed [23:0]      product_qc;
    logic signed [23:0]      product_is;
    logic                    present4;
    logic                    valid4;
    logic [1:0]              branch4;
    logic                    pilot4;
    logic                    cp_last4;
    logic                    slot_last4;
    logic                    close4;
    logic [7:0]              tag4;

    assign x_i = read_word[31:20];
    assign x_q = read_word[19:8];
    assign branch_cos = cosine[entry_branch];
    assign branch_sin = sine[entry_branch];

    always_ff @(posedge clk) begin
        product_ic <= x_i * branch_cos;
        product_qs <= x_q * branch_sin;
        product_qc <= x_q * branch_cos;
        product_is <= x_i * branch_sin;
        branch4 <= entry_branch;
        pilot4 <= entry_pilot;
        cp_last4 <= entry_cp_last;
        slot_last4 <= entry_slot_last;
        close4 <= entry_close;
        tag4 <= entry_tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present4 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            present4 <= entry_present;
            valid4 <= entry_valid;
        end
    end

    assign pilot_read_valid = valid4 && pilot4;
    assign pilot_read_branch = branch4;

    // derotation, second stage
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;

    assign sum_i = 25'(product_ic) + 25'(product_qs);
    assign sum_q = 25'(product_qc) - 25'(product_is);

    always_ff @(posedge clk) begin
        z_i <= 13'(sum_i >>> 11);
        z_q <= 13'(sum_q >>> 11);
        z_branch <= branch4;
        z_pilot <= pilot4;
        z_cp_last <= cp_last4;
        z_slot_last <= slot_last4;
        z_close <= close4;
        z_tag <= tag4;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_present <= 1'b0;
            z_valid <= 1'b0;
        end else begin
            z_present <= present4;
            z_valid <= valid4;
        end
    end

    // pilot phase error
    logic                    error_valid;
    logic [1:0]              error_branch;
    logic signed [15:0]      error_k1;
    logic signed [15:0]      error_k2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= z_valid && z_pilot;
        end
    end

    // The error is taken eight times zQ, which suits the reset values of k1 and k2 to the pilot levels
    // that the front end's gain control holds.
    logic signed [15:0] error_scaled;

    assign error_scaled = {z_q, 3'b000};

    // The frequency term rounds to nearest, half up, so that an error turning round the circle adds no
    // bias to nu. Adding 2^(k2-1) before the shift is the same as adding bit k2-1 of the error after it,
    // which goes in as the carry of nu's adder.
    logic error_round;

    always_ff @(posedge clk) begin
        error_branch <= z_branch;
        error_k1 <= error_scaled >>> k1;
        error_k2 <= error_scaled >>> k2;
        error_round <= k2 != 4'd0 && error_scaled[k2 - 4'd1];
    end

    // loop filter
    logic                    filter_valid;
    logic [1:0]              filter_branch;
    logic signed [15:0]      filter_k1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_valid <= 1'b0;
        end else begin
            filter_valid <= error_valid;
        end
    end

    always_ff @(posedge clk) begin
        filter_branch <= error_branch;
        filter_k1 <= error_k1;
    end

    // phase update
    logic                    update_valid;
    logic [1:0]              update_branch;
    logic [9:0]              update_phase;
    logic [15:0]             next_phi;

    assign next_phi = phi[filter_branch] + 16'(filter_k1) + nu[filter_branch];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= filter_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_branch <= filter_branch;
        update_phase <= next_phi[15:6];
    end

    // sine and cosine of the new phase
    logic                    table_valid;
    logic [1:0]              table_branch;
    logic signed [11:0]      table_sin;
    logic signed [11:0]      table_cos;
    logic signed [11:0]      lookup_sin;
    logic signed [11:0]      lookup_cos;

    sine_table u_sine_table (
        .phase  (update_phase),
        .sine   (lookup_sin),
        .cosine (lookup_cos)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else begin
            table_valid <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        table_branch <= update_branch;
        table_sin <= lookup_sin;
        table_cos <= lookup_cos;
    end

    // branch state
    logic activating;

    assign activating = activate != 4'd0;

    clock_gate u_phi_gate (
        .clk         (clk),
        .enable      (activating || filter_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (phi_clk)
    );

    clock_gate u_nu_gate (
        .clk         (clk),
        .enable      (activating || error_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (nu_clk)
    );

    clock_gate u_cosine_gate (
        .clk         (clk),
        .enable      (activating || table_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (cosine_clk)
    );

    always_ff @(posedge phi_clk or negedge rst_n) begin
        if (!rst_n) begin
            phi <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (activate[b]) begin
                    phi[b] <= '0;
                end else if (filter_valid && filter_branch == 2'(b)) begin
                    phi[b] <= next_phi;
                end
            end
        end
    end

    always_ff @(posedge nu_clk or negedge rst_n) begin
        if (!rst_n) begin
            nu <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (activate[b]) begin
                    nu[b] <= '0;
                end else if (error_valid && error_branch == 2'(b)) begin
                    nu[b] <= nu[b] + 16'(error_k2) + 16'(error_round);
                end
            end
        end
    end

    always_ff @(posedge cosine_clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= {4{12'sd2047}};
            sine <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (activate[b]) begin
                    cosine[b] <= 12'sd2047;
                    sine[b] <= '0;
                end else if (table_valid && table_branch == 2'(b)) begin
                    cosine[b] <= table_cos;
                    sine[b] <= table_sin;
                end
            end
        end
    end

    // loop bound: a pilot's phase applies ten cycles after its read, two inside the bound of twelve;
    // checked from the cycle after rst_n is seen high, as a random start can leave it high at the
    // first edge, before its synchronizer has cleared
    assert property (@(posedge clk) disable iff (!rst_n) rst_n |=>
        (table_valid |-> $past(issue_valid && issue_pilot, 9) && $past(issue_branch, 9) == table_branch));

    // no symbol is derotated while its branch has a pilot update still in the pipeline
    logic [1:0] check_branch;
    logic       update_pending;

    assign check_branch = entry_branch;
    assign update_pending = (valid4 && pilot4 && branch4 == check_branch)
                            || (z_valid && z_pilot && z_branch == check_branch)
                            || (error_valid && error_branch == check_branch)
                            || (filter_valid && filter_branch == check_branch)
                            || (update_valid && update_branch == check_branch)
                            || (table_valid && table_branch == check_branch);

    assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> (entry_valid |-> !update_pending));

endmodule
