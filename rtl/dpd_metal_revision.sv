// Metal revision bits
// Each bit is driven by a low tie cell, with a high tie cell beside it whose output is open. A metal revision moves
// a bit's net from the low tie to the high tie on the metal layers alone. The ties are kit cells, so that synthesis
// does not see the constant and keeps the read multiplexer's four bits. The keep attribute holds the
// high ties, which have no load.

module dpd_metal_revision (
  output logic [3:0] revision
);

  (* keep *) TIELOx1_ASAP7_75t_L u_lo0 (.L(revision[0]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_hi0 (.H());
  (* keep *) TIELOx1_ASAP7_75t_L u_lo1 (.L(revision[1]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_hi1 (.H());
  (* keep *) TIELOx1_ASAP7_75t_L u_lo2 (.L(revision[2]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_hi2 (.H());
  (* keep *) TIELOx1_ASAP7_75t_L u_lo3 (.L(revision[3]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_hi3 (.H());

endmodule
