// ============================================================================
// vt_low_rvt.v
// Vt report input with an RVT share of 25%
// ============================================================================

// Taps, fill and decap are RVT here and would raise the share to 50% if
// they were counted.
module vt_low_rvt (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;

    NAND2xp5_ASAP7_75t_R  u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_L     u_inv1 (.A(n1), .Y(n2));
    INVx1_ASAP7_75t_L     u_inv2 (.A(n2), .Y(n3));
    BUFx2_ASAP7_75t_L     u_buf (.A(n3), .Y(y));
    TAPCELL_ASAP7_75t_R   u_tap1 ();
    TAPCELL_ASAP7_75t_R   u_tap2 ();
    DECAPx2_ASAP7_75t_R   u_decap ();
    FILLERxp5_ASAP7_75t_R u_fill ();

endmodule
