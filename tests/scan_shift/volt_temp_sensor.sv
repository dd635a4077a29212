// Sensor stand-in for the shift bench, with its outputs at X
module volt_temp_sensor (
  input  logic clk,
  input  logic enable,
  input  logic [7:0] trim,
  output logic [9:0] code,
  output logic code_valid,
  output logic alarm
);

  // A chain that picked up sensor data would show the X at its scan_out.
  assign code = 'x;
  assign code_valid = 1'bx;
  assign alarm = 1'bx;

endmodule
