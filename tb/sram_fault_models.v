// Memory models with a stuck read-data bit

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
    input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  [9:0]  A_ADDR,
    input  [31:0] A_DIN, A_BM,
    output [31:0] A_DOUT,
    input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN, A_BIST_BM
);
    wire [31:0] data;
    int index = -1;
    initial index = macro_faults::index_of($sformatf("%m"));
    SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(10)) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY), .A_DIN(A_DIN),
        .A_DOUT(data), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM));
    wire [31:0] mask = (index >= 0 && macro_faults::stuck_macro == index) ? 32'd1 << (macro_faults::stuck_bit % 32) : 32'd0;
    assign A_DOUT = (data & ~mask) | (macro_faults::stuck_level ? mask : 32'd0);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN, A_BM,
    output [63:0] A_DOUT,
    input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN, A_BIST_BM
);
    wire [63:0] data;
    int index = -1;
    initial index = macro_faults::index_of($sformatf("%m"));
    SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(9)) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY), .A_DIN(A_DIN),
        .A_DOUT(data), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM));
    wire [63:0] mask = (index >= 0 && macro_faults::stuck_macro == index) ? 64'd1 << (macro_faults::stuck_bit % 64) : 64'd0;
    assign A_DOUT = (data & ~mask) | (macro_faults::stuck_level ? mask : 64'd0);
endmodule
