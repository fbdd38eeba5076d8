// ==========================================================================
// square_carry_save.sv : 12-bit square reduced to carry-save form
// ==========================================================================

module square_carry_save (
    input  logic [11:0] value,
    output logic [25:0] sum,
    output logic [25:0] carry
);

    logic [11:0][25:0] rows;
    logic [7:0][25:0]  level1;
    logic [5:0][25:0]  level2;
    logic [3:0][25:0]  level3;
    logic [2:0][25:0]  level4;

    function automatic logic [25:0] csa_sum(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [25:0] csa_carry(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Folded partial products. Row i holds the diagonal term at 2i and the
    // doubled cross terms value[i] * value[j], j > i, at i + j + 1.
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            rows[i] = '0;
            if (value[i]) begin
                rows[i] = (26'(value >> (i + 1)) << (2 * i + 2)) | (26'd1 << (2 * i));
            end
        end
    end

    // 12 to 8
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            level1[2 * g] = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
            level1[2 * g + 1] = csa_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
    end

    // 8 to 6
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
            level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        level2[4] = level1[6];
        level2[5] = level1[7];
    end

    // 6 to 4
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
            level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
    end

    // 4 to 3, then 3 to 2
    always_comb begin
        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        sum = csa_sum(level4[0], level4[1], level4[2]);
        carry = csa_carry(level4[0], level4[1], level4[2]);
    end

endmodule
