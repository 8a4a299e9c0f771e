// Output pad of the kit's I/O library, 30 mA drive for the 8 pF board load.
module dcc_pad_out (
  input  wire core,
  output wire pad
);

  sg13g2_IOPadOut30mA u_cell (
    .c2p(core),
    .pad(pad)
  );

endmodule
