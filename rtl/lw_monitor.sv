// black box, with its layout and timing views in views/ and its model in tb/
module lw_monitor (
  input  logic mon_en,
  output logic mon_out
);
endmodule
