// Single-port 256x64 table bank
module evp_sram_256x64 (
    input  logic        clk,
    input  logic        test_hold,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata,
    input  logic        bist_enable,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data_even,
    input  logic        bist_data_odd
);

    // REN stays low on a write, so a write never changes DOUT. The enables
    // are held low in scan test, so that no word is written or read
    // whatever the chains hold.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable & ~test_hold),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_access & ~test_hold),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({32{bist_data_odd, bist_data_even}}),
        .A_BIST_BM   ({64{1'b1}})
    );

endmodule
