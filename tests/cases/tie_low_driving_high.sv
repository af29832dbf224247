// ----------------------------------------------------------------------------
// tie_low_driving_high.sv   Faulty tie that the core unit test must reject
// ----------------------------------------------------------------------------

(* keep_hierarchy *)
module tie_low (
    output value
);

    (* keep *)
    sg13g2_tiehi u_cell (
        .L_HI (value)
    );

endmodule
