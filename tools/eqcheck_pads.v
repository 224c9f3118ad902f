// Logic of the kit's signal pads for the equivalence check, which otherwise
// compares cells with inout pins as boxes and so loses the scan_en constant.
// The supply pads carry no logic and are left out of the netlist under test.
module sg13g2_IOPadIn (input iovdd, input iovss, input vdd, input vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadVss (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadIOVdd (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadIOVss (input iovdd, input iovss, input vdd, input vss);
endmodule
