// One metal-programmable constant: a tie-high and a tie-low cell side by side, the bit on one of them.
// Both cells stay in the netlist and the layout so that a metal-only change can move the net to the
// other one.

module teq_metal_bit #(
    parameter logic VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_tie_hi (
        .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_tie_lo (
        .L_LO (low)
    );

    assign value = VALUE ? high : low;

endmodule
