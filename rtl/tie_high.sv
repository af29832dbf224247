// ----------------------------------------------------------------------------
// tie_high.sv   Kept tie-high cell for later metal changes
// ----------------------------------------------------------------------------

(* keep_hierarchy *)
module tie_high (
    output value
);

    (* keep *)
    sg13g2_tiehi u_cell (
        .L_HI (value)
    );

endmodule
