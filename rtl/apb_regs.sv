// APB register file on pclk. Read data is registered while the slave is selected
// and served with no wait state; writes take effect at the end of the access phase. The
// alarm flag is cleared through a count of clears in the control word, and it reads 0 until
// the core has echoed the latest count, so a clear can never be undone by stale status. The
// count is wide enough that it cannot come round to an echo older than the status in flight.
module apb_regs #(
  parameter int LANES = 16,
  parameter int CLEAR_BITS = 4
) (
  input  logic pclk,
  input  logic reset,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic [CLEAR_BITS:0] control_word,
  input  logic [CLEAR_BITS+33:0] status_word,
  output logic [8:0] sensor_control_word,
  input  logic [18:0] sensor_code_word
);

  localparam logic [31:0] DESIGN_ID = 32'h1A7E0100;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h00C;
  localparam logic [11:0] ADDRESS_SENSOR_CTRL = 12'h010;
  localparam logic [11:0] ADDRESS_SENSOR_CODE = 12'h014;

  logic run;
  logic [CLEAR_BITS-1:0] clear_count;
  logic sensor_enable;
  logic [7:0] sensor_trim;
  logic write_access;
  logic [31:0] read_value;
  logic address_valid;
  logic [CLEAR_BITS-1:0] core_clear_echo;
  logic core_alarm;
  logic core_busy;
  logic [31:0] core_blocks;
  logic alarm_flag;

  assign core_clear_echo = status_word[CLEAR_BITS+33:34];
  assign core_alarm = status_word[33];
  assign core_busy = status_word[32];
  assign core_blocks = status_word[31:0];

  assign alarm_flag = core_alarm && (core_clear_echo == clear_count);

  // Address decode
  always_comb begin
    address_valid = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDRESS_ID: read_value = DESIGN_ID;
      ADDRESS_CTRL: read_value = {31'd0, run};
      ADDRESS_STATUS: read_value = {16'd0, 8'(LANES), 6'd0, core_busy, alarm_flag};
      ADDRESS_BLOCKS: read_value = core_blocks;
      ADDRESS_SENSOR_CTRL: read_value = {16'd0, sensor_trim, 7'd0, sensor_enable};
      ADDRESS_SENSOR_CODE: read_value = {sensor_code_word[18:11], 7'd0, sensor_code_word[10], 6'd0, sensor_code_word[9:0]};
      default: address_valid = 1'b0;
    endcase
  end

  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;

  // Read data and error, registered in every cycle of a transfer
  // An access that starts while the register file is still in reset waits on
  // pready, and its data is taken again in the cycle before pready rises.
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (apb_psel) begin
        apb_prdata <= address_valid && !apb_pwrite ? read_value : '0;
        apb_pslverr <= !address_valid;
      end
    end
  end

  // Writable registers
  always_ff @(posedge pclk) begin
    if (reset) begin
      run <= 1'b1;
      clear_count <= '0;
      sensor_enable <= 1'b0;
      sensor_trim <= '0;
    end else if (write_access) begin
      case (apb_paddr)
        ADDRESS_CTRL: run <= apb_pwdata[0];
        ADDRESS_STATUS: begin
          if (apb_pwdata[0]) begin
            clear_count <= clear_count + 1'b1;
          end
        end
        ADDRESS_SENSOR_CTRL: begin
          sensor_enable <= apb_pwdata[0];
          sensor_trim <= apb_pwdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  assign control_word = {clear_count, run};
  assign sensor_control_word = {sensor_trim, sensor_enable};

endmodule
