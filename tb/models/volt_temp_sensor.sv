// Behavioral model of the voltage and temperature sensor. While enabled it reports
// one code every 8 sensor clocks; the measured value and the droop alarm come from
// the testbench's sensor_env_pkg, which also sees the enable and trim pins.
module volt_temp_sensor (
  input  logic clk,
  input  logic enable,
  input  logic [7:0] trim,
  output logic [9:0] code,
  output logic code_valid,
  output logic alarm
);

  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!enable) begin
      phase <= '0;
      code_valid <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      code_valid <= phase == 3'd7;
      if (phase == 3'd7) begin
        code <= sensor_env_pkg::measured + 10'(trim);
      end
    end
  end

  assign alarm = sensor_env_pkg::alarm;

  always_comb begin
    sensor_env_pkg::enable_pin = enable;
    sensor_env_pkg::trim_pin = trim;
  end

endmodule
