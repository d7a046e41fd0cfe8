// ============================================================================
// vt_slvt.v
// Vt report input holding one SLVT cell
// ============================================================================

module vt_slvt (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;
    wire n2;

    NAND2xp5_ASAP7_75t_R  u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_R     u_inv (.A(n1), .Y(n2));
    BUFx2_ASAP7_75t_SL    u_buf (.A(n2), .Y(y));
    TAPCELL_ASAP7_75t_R   u_tap ();

endmodule
