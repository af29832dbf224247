// ----------------------------------------------------------------------------
// tie_low.sv   Kept tie-low cell for later metal changes
// ----------------------------------------------------------------------------

(* keep_hierarchy *)
module tie_low (
    output value
);

    (* keep *)
    sg13g2_tielo u_cell (
        .L_LO (value)
    );

endmodule
