// Sensor stimulus, read by the sensor's behavioral model, and the pins it sees
package sensor_env_pkg;
  logic alarm = 1'b0;
  logic [9:0] measured = 10'd300;
  logic enable_pin;
  logic [7:0] trim_pin;
endpackage
