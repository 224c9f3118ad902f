// Pad ring cells of the kit's I/O library, with each pad pin in the one direction the chip uses.
// The kit's models declare it inout, which the simulator refuses once a flattened netlist ties it straight to a top input.
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule

// SUPPLY PADS, CORNERS AND FILLERS
module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Corner (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler1000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler2000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler4000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
