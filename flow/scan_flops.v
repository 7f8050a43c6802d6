// Flop mapping for synthesis: plain flops become LVT scan flops, and the reset
// synchronizers' flops keep their asynchronous clear. The scan pins are tied here
// and connected by scan_enable.tcl, so every register keeps its name and its
// constraints from synthesis on.
module $_DFF_P_ (input D, input C, output Q);
    wire q_n;

    SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
        .CLK(C),
        .D(D),
        .SE(1'b0),
        .SI(1'b0),
        .QN(q_n)
    );

    \$_NOT_ output_inverter (
        .A(q_n),
        .Y(Q)
    );
endmodule

module $_DFF_PN0_ (input D, input C, input R, output Q);
    wire q_n;

    DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
        .CLK(C),
        .D(D),
        .RESETN(R),
        .SETN(1'b1),
        .QN(q_n)
    );

    \$_NOT_ output_inverter (
        .A(q_n),
        .Y(Q)
    );
endmodule
