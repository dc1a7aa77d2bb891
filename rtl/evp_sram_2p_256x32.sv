// Two-port 256x32 FIFO half, port A writes and port B reads
module evp_sram_2p_256x32 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        test_hold,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data_even,
    input  logic        bist_data_odd
);

    // The self-test uses only the ports of the function: it writes on A
    // and reads on B. The enables are held low in scan test.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_enable & ~test_hold),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (write_clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_write & ~test_hold),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({16{bist_data_odd, bist_data_even}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (read_clk),
        .B_MEN       (read_enable & ~test_hold),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (read_clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (bist_read & ~test_hold),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
