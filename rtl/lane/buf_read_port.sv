module buf_read_port (
    input  logic        clk,
    input  logic        hold,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data,
    output logic [1:0]  read_en,
    output logic [8:0]  read_addr,
    input  logic [31:0] read_data0,
    input  logic [31:0] read_data1
);

    logic        select_capture;
    logic        select_read;
    logic [31:0] word0;
    logic [31:0] word1;

    // select decode only
    assign read_en[0] = rd_en && !rd_addr[9] && !hold;
    assign read_en[1] = rd_en && rd_addr[9] && !hold;
    assign read_addr = rd_addr[8:0];

    // read registers at the macro pins
    always_ff @(posedge clk) begin
        word0          <= read_data0;
        word1          <= read_data1;
        select_capture <= rd_addr[9];
        select_read    <= select_capture;
    end

    assign rd_data = select_read ? word1 : word0;

endmodule
