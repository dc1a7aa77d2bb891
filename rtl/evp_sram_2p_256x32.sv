module evp_sram_2p_256x32 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);
    assign read_data = '0;
endmodule
