// Bond pad of the platform's pad ring: metal only, its pin an input as the LEF reads it.
module bondpad_70x70 (
  input wire pad
);
endmodule
