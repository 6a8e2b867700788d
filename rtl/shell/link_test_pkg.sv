// ----------------------------------------------------------------------------
// link_test_pkg.sv : link test pattern taps and steps
// ----------------------------------------------------------------------------

package link_test_pkg;

    // Bits 7 l to 7 l + 6 are lane l's mask, bit e - 1 set for tap e: b(n)
    // is the XOR of b(n - e). A flat vector, because Icarus takes no packed
    // array parameter.
    localparam logic [55:0] LANE_TAPS = {
        7'b110_1010,    // lane 7: 2, 4, 6, 7
        7'b101_0101,    // lane 6: 1, 3, 5, 7
        7'b111_1000,    // lane 5: 4, 5, 6, 7
        7'b100_0111,    // lane 4: 1, 2, 3, 7
        7'b100_1000,    // lane 3: 4, 7
        7'b100_0100,    // lane 2: 3, 7
        7'b100_0001,    // lane 1: 1, 7
        7'b110_0000     // lane 0: 6, 7
    };

    // Four bits of a lane's pattern after the seven in history, the newest
    // in bit 0. The nibble's bit 3 is the first on the wire.
    function automatic logic [3:0] pattern_nibble(input logic [6:0] history, input logic [6:0] taps);
        logic [10:0] bits;
        bits = {history, 4'b0};
        for (int i = 3; i >= 0; i--)
            bits[i] = ^(taps & bits[i + 1 +: 7]);
        return bits[3:0];
    endfunction

endpackage
