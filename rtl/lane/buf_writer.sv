module buf_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic [31:0] word_data,
    input  logic        slot_run,
    input  logic        lock_lost,
    input  logic [10:0] rd_gray,
    output logic [10:0] wr_gray,
    output logic        overflow,
    output logic [1:0]  write_en,
    output logic [8:0]  write_addr,
    output logic [31:0] write_data
);

    function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
        logic [10:0] binary;
        binary[10] = gray[10];
        for (int bit_index = 9; bit_index >= 0; bit_index--)
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        return binary;
    endfunction

    logic [10:0] rd_gray_sync;
    logic [10:0] read_ptr;
    logic [10:0] write_ptr;
    logic        full;
    logic        slot_active;
    logic        slot_open;
    logic        write_word;

    sync_2ff #(
        .WIDTH (11)
    ) u_rd_gray_sync (
        .clk      (clk),
        .async_in (rd_gray),
        .sync_out (rd_gray_sync)
    );

    // interface registers, cleared by the hold only
    always_ff @(posedge clk) begin
        if (hold) begin
            read_ptr  <= '0;
            write_ptr <= '0;
            wr_gray   <= '0;
        end else begin
            read_ptr <= gray_to_binary(rd_gray_sync);
            wr_gray  <= write_ptr ^ (write_ptr >> 1);
            if (write_word)
                write_ptr <= write_ptr + 11'd1;
        end
    end

    // whole slots, decided at their first symbol
    assign full = (write_ptr[10] != read_ptr[10]) && (write_ptr[9:0] == read_ptr[9:0]);
    assign slot_open = word_first ? slot_run : slot_active;
    assign write_word = word_valid && slot_open && !full && !hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            overflow    <= 1'b0;
            write_en    <= '0;
        end else begin
            if (hold || lock_lost)
                slot_active <= 1'b0;
            else if (word_valid)
                slot_active <= slot_open && !full;
            overflow    <= word_valid && slot_open && full && !hold;
            write_en[0] <= write_word && !write_ptr[9];
            write_en[1] <= write_word && write_ptr[9];
        end
    end

    always_ff @(posedge clk) begin
        write_addr <= write_ptr[8:0];
        write_data <= word_data;
    end

endmodule
