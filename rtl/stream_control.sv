// Checks the pixel stream against the frame contract and schedules the line
// store and the window. A phase counter runs through each line period and a
// line counter through the frame, adding a virtual column W after every line
// and a virtual line H after the last one, so every slot from line 1 onwards
// triggers the pixel up and to the left of it, P+2 cycles after that pixel
// arrived. A contract violation drops the frame and masks the results in flight.
module stream_control (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,

  input  logic        frm_enable,
  input  logic [9:0]  frm_width,
  input  logic [8:0]  frm_height,
  input  logic [15:0] frm_line_period,

  output logic        frame_load,
  output logic        set_contract_err,
  output logic        set_config_err,
  output logic        busy,
  output logic        suppress,

  output logic        read_request,
  output logic [9:0]  read_column,
  output logic        write_request,
  output logic [9:0]  write_column,
  output logic        write_line_odd,

  output logic        column_valid,
  output logic [9:0]  column_index,
  output logic [8:0]  line_index,
  output logic        column_first_row,
  output logic        column_last_row,
  output logic        column_virtual
);

  typedef enum logic [1:0] {
    WAIT,
    CHECK,
    RUN
  } state_t;

  typedef struct packed {
    logic [9:0] column;
    logic [8:0] line;
    logic       first_row;
    logic       last_row;
    logic       virtual_column;
  } slot_t;

  state_t      state;

  logic        in_valid_q;
  logic        in_sof_q;
  logic        in_eol_q;
  logic        first_pixel_eol;

  logic [15:0] phase;
  logic [15:0] phase_next;
  logic [8:0]  line;
  logic [8:0]  line_next;
  logic [9:0]  column;
  logic        in_pixels;
  logic        at_virtual_column;
  logic        in_frame_line;
  logic        in_virtual_line;
  logic        in_tail;
  logic        line_end;
  logic        width_end;

  logic        start;
  logic        pixel_due;
  logic        last_pixel;
  logic        stream_error;
  logic        settings_legal;
  logic        frame_ignored;
  logic        config_error;
  logic        violation;
  logic        frame_done;
  logic        stop;

  logic        column_slot;
  logic        store_write;
  slot_t       slot;
  slot_t       slot_d1;
  slot_t       slot_d2;
  slot_t       slot_d3;
  logic        slot_valid_d1;
  logic        slot_valid_d2;
  logic        slot_valid_d3;
  logic [4:0]  suppress_count;

  // Input registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sof_q        <= in_sof;
    in_eol_q        <= in_eol;
    first_pixel_eol <= in_eol_q;
  end

  // Position decode
  assign column     = phase[10:1];
  assign phase_next = phase + 16'd1;
  assign line_next  = line + 9'd1;
  assign line_end   = phase_next == frm_line_period;
  assign width_end  = phase_next == {5'd0, frm_width, 1'b0};

  assign start      = (state == WAIT) & in_valid_q & in_sof_q;
  assign pixel_due  = (state != WAIT) & in_frame_line & in_pixels & ~phase[0];
  assign last_pixel = column == frm_width - 10'd1;

  // Contract and settings checks
  assign stream_error = pixel_due ? (~in_valid_q | in_sof_q | (in_eol_q ^ last_pixel)) : in_valid_q;

  assign settings_legal = (frm_width >= 10'd4) & (frm_width <= 10'd640) &
                          (frm_height >= 9'd2) & (frm_height <= 9'd480) &
                          ~frm_line_period[0] &
                          (frm_line_period >= {5'd0, frm_width, 1'b0} + 16'd32);

  assign frame_ignored = (state == CHECK) & ~frm_enable;
  assign config_error  = (state == CHECK) & frm_enable & ~settings_legal;

  // The first pixel was sampled before the frame copies were loaded, so its
  // in_eol is checked one cycle late, together with the settings.
  assign violation = ((state == CHECK) & frm_enable & settings_legal & (stream_error | first_pixel_eol)) |
                     ((state == RUN) & stream_error);

  assign frame_done = (state == RUN) & in_tail & (phase == 16'd31);
  assign stop       = frame_ignored | config_error | violation | frame_done;

  // Frame state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= WAIT;
    end else if (stop) begin
      state <= WAIT;
    end else if (start) begin
      state <= CHECK;
    end else if (state == CHECK) begin
      state <= RUN;
    end
  end

  // Phase and line counters
  // The counters sit at the start of line 0 while waiting. The step out of WAIT
  // is fixed rather than decoded because the frame copies still hold the
  // previous frame's settings in that cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase             <= 16'd0;
      line              <= 9'd0;
      in_pixels         <= 1'b1;
      at_virtual_column <= 1'b0;
      in_frame_line     <= 1'b1;
      in_virtual_line   <= 1'b0;
      in_tail           <= 1'b0;
    end else if (stop) begin
      phase             <= 16'd0;
      line              <= 9'd0;
      in_pixels         <= 1'b1;
      at_virtual_column <= 1'b0;
      in_frame_line     <= 1'b1;
      in_virtual_line   <= 1'b0;
      in_tail           <= 1'b0;
    end else if (start) begin
      phase <= 16'd1;
    end else if (state != WAIT) begin
      if (line_end) begin
        phase             <= 16'd0;
        line              <= line_next;
        in_pixels         <= 1'b1;
        at_virtual_column <= 1'b0;
        in_frame_line     <= in_frame_line & (line_next != frm_height);
        in_virtual_line   <= in_frame_line & (line_next == frm_height);
        in_tail           <= in_virtual_line;
      end else begin
        phase             <= phase_next;
        in_pixels         <= in_pixels & ~width_end;
        at_virtual_column <= width_end;
      end
    end
  end

  // Slot schedule
  // Line 0 only fills the store. Every later slot delivers one column to the
  // window. The virtual line still reads rows H-2 and H-1 from the macros,
  // because no other copy of them exists, but it writes nothing. The virtual
  // column reads nothing.
  assign column_slot  = ~phase[0] & (in_pixels | at_virtual_column) & ~in_tail & (line != 9'd0);
  assign read_request = column_slot & in_pixels;
  assign read_column  = column;
  assign store_write  = start | (pixel_due & in_valid_q);

  assign slot.column         = column;
  assign slot.line           = line;
  assign slot.first_row      = line == 9'd1;
  assign slot.last_row       = in_virtual_line;
  assign slot.virtual_column = at_virtual_column;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_request <= 1'b0;
      slot_valid_d1 <= 1'b0;
      slot_valid_d2 <= 1'b0;
      slot_valid_d3 <= 1'b0;
    end else begin
      write_request <= store_write;
      slot_valid_d1 <= column_slot;
      slot_valid_d2 <= slot_valid_d1;
      slot_valid_d3 <= slot_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    slot_d1 <= slot;
    slot_d2 <= slot_d1;
    slot_d3 <= slot_d2;
  end

  assign write_column     = slot_d1.column;
  assign write_line_odd   = slot_d1.line[0];

  assign column_valid     = slot_valid_d3;
  assign column_index     = slot_d3.column;
  assign line_index       = slot_d3.line;
  assign column_first_row = slot_d3.first_row;
  assign column_last_row  = slot_d3.last_row;
  assign column_virtual   = slot_d3.virtual_column;

  // Status and output masking
  // Results due at V+3 to V+34 are masked, so suppress is high after edges
  // V+2 to V+33 and restarts on every new violation.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_contract_err <= 1'b0;
      set_config_err   <= 1'b0;
      suppress         <= 1'b0;
      suppress_count   <= 5'd0;
    end else begin
      set_contract_err <= violation;
      set_config_err   <= config_error;
      if (set_contract_err) begin
        suppress       <= 1'b1;
        suppress_count <= 5'd31;
      end else if (suppress_count != 5'd0) begin
        suppress_count <= suppress_count - 5'd1;
      end else begin
        suppress <= 1'b0;
      end
    end
  end

  assign frame_load = start;
  assign busy       = state == RUN;

endmodule
