// Supply pad: core or pad-ring supply or ground, joined to the ring by abutment.
module dcc_pad_supply #(
  parameter string KIND = "VDD"
) ();

  if (KIND == "VDD") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
