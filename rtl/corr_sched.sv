module corr_sched #(
  parameter int LANE_MULTS = 4,
  localparam int SLICE_BITS = (LANE_MULTS == 8) ? 1 : 2
) (
  input  logic        clk,
  input  logic        reset_n,

  // level control
  input  logic        start_pulse,
  input  logic        ctrl_coarsest,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic [7:0]  quant_scale,
  input  logic [4:0]  quant_shift,
  input  logic        level_end_beat,
  input  logic        inputs_done,
  output logic        level_start,
  output logic        cfg_coarsest,
  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [7:0]  cfg_scale,
  output logic [4:0]  cfg_shift,
  output logic        core_busy,
  output logic        core_done,

  // warp
  input  logic [5:0]  issue_strip,
  input  logic [10:0] issue_row,
  input  logic [5:0]  issue_column,
  input  logic        issue_end,
  output logic [22:0] pace_count,
  output logic [16:0] lane_row,

  // first map
  input  logic [23:0] fm_accepted,
  output logic [23:0] fm_limit,
  input  logic        fm_waiting,
  output logic        fm_hold,
  output logic        fm_read_first,
  output logic        fm_read_second,
  output logic        fm_load,
  output logic [SLICE_BITS-1:0] fm_slice,

  // line buffer and rotator
  output logic        lb_read,
  output logic [6:0]  lb_read_address,
  output logic        rotate_load,
  output logic [2:0]  rotate_base,
  output logic [6:0]  rotate_rows,

  // lanes and beats
  output logic        lane_valid,
  output logic        lane_first,
  output logic        lane_last,
  output logic        beat_strip_end,
  output logic        beat_level_end
);

  // cycles a word is held, a cost takes and a pixel takes
  localparam int WORD_CYCLES = 8 / LANE_MULTS;
  localparam int COST_CYCLES = 2 * WORD_CYCLES;
  localparam int PIXEL_CYCLES = 7 * COST_CYCLES;
  localparam int PACE_PHASE = PIXEL_CYCLES - 14;
  localparam logic [4:0] PHASE_LAST = 5'(PIXEL_CYCLES - 1);

  // level control
  logic pulse_seen;
  logic start_edge;
  logic done_first;
  logic beats_done;
  logic level_end;

  assign start_edge = start_pulse & ~pulse_seen;

  always_ff @(posedge clk)
    pulse_seen <= start_pulse;

  always_ff @(posedge clk) begin
    if (start_edge) begin
      cfg_coarsest <= ctrl_coarsest;
      cfg_width <= frame_width;
      cfg_height <= frame_height;
      cfg_scale <= quant_scale;
      cfg_shift <= quant_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_start <= 1'b0;
      core_busy <= 1'b0;
      done_first <= 1'b0;
      core_done <= 1'b0;
    end else begin
      level_start <= start_edge;
      done_first <= level_end;
      core_done <= level_end | done_first;
      if (start_edge)
        core_busy <= 1'b1;
      else if (level_end)
        core_busy <= 1'b0;
    end
  end

  // the level ends with its last cost beat, or later once the last input beat is taken
  assign level_end = (level_end_beat | beats_done) & inputs_done;

  always_ff @(posedge clk) begin
    if (!reset_n || start_edge || level_end)
      beats_done <= 1'b0;
    else if (level_end_beat)
      beats_done <= 1'b1;
  end

  // next pixel for the lanes
  logic        lane_start;
  logic        walk_valid;
  logic [5:0]  walk_strip;
  logic [10:0] walk_row;
  logic [5:0]  walk_column;
  logic        walk_strip_last;
  logic        walk_level_last;
  logic [10:0] walk_last_row;

  window_walk u_lane_walk (
    .clk            (clk),
    .reset_n        (reset_n),
    .level_start    (level_start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .step           (lane_start),
    .valid          (walk_valid),
    .index          (),
    .strip          (walk_strip),
    .row            (walk_row),
    .strip_column   (walk_column),
    .first_of_strip (),
    .last_of_strip  (walk_strip_last),
    .last_of_level  (walk_level_last),
    .last_row       (walk_last_row),
    .last_column    (),
    .fill_dep       (),
    .flow_dep       (),
    .paced_by_fm    ()
  );

  // lane start
  logic       running;
  logic [4:0] phase;
  logic       primed;
  logic       lanes_free;
  logic       candidate;
  logic       prime;
  logic       issued;
  logic [5:0] window_end;

  // the whole last window row up to column x + 3 must be issued, because in a
  // window cut by the right edge the last in-frame sample is read before the
  // last two cycles and the zero samples after it are read too
  assign window_end = walk_column + 6'd6;
  assign issued = issue_end
                | (issue_strip > walk_strip)
                | (issue_strip == walk_strip && issue_row > walk_last_row)
                | (issue_strip == walk_strip && issue_row == walk_last_row && issue_column > window_end);

  // Word 0 is read only once the window is issued, because the read holds the
  // delay line's single port and the first map must run ahead meanwhile.
  assign lanes_free = ~running | (phase == PHASE_LAST);
  assign candidate = walk_valid & fm_waiting & lanes_free & issued;
  assign lane_start = primed & issued;
  assign prime = candidate & ~lane_start;

  assign fm_hold = candidate | primed;
  assign fm_read_first = prime;
  assign fm_read_second = lane_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      primed <= 1'b0;
    end else begin
      primed <= prime;
      if (lane_start)
        running <= 1'b1;
      else if (phase == PHASE_LAST)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start)
      phase <= 5'd1;
    else if (running)
      phase <= phase + 5'd1;
  end

  // line-buffer reads, word 0 on the start and one word every WORD_CYCLES cycles
  // after it. A start never falls in a running cycle.
  logic       word_next;
  logic [6:0] lane_address;

  assign word_next = (WORD_CYCLES == 1) | ~phase[0];
  assign lb_read = lane_start | (running & word_next);
  assign lb_read_address = lane_start ? {walk_column, 1'b0} : lane_address + 7'd1;

  always_ff @(posedge clk)
    if (lb_read)
      lane_address <= lb_read_address;

  // Lane controls, three cycles behind the read, two for the macro and one for
  // the rotator registers. The first-map slice of a step is selected a cycle earlier.
  logic                  read_active;
  logic [SLICE_BITS-1:0] read_phase;
  logic                  start_delayed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      fm_load <= 1'b0;
      lane_valid <= 1'b0;
      start_delayed <= 1'b0;
    end else begin
      read_active <= lane_start | running;
      fm_load <= read_active;
      lane_valid <= fm_load;
      start_delayed <= lane_start;
    end
  end

  // a cost takes one step for each slice
  always_ff @(posedge clk) begin
    read_phase <= lane_start ? '0 : phase[SLICE_BITS-1:0];
    fm_slice <= read_phase;
    lane_first <= fm_slice == '0;
    lane_last <= fm_slice == '1;
  end

  assign rotate_load = start_delayed;

  // pixel registers taken at the start
  logic [16:0] row_base;
  logic [1:0]  rows_below;

  assign rows_below = walk_last_row[1:0] - walk_row[1:0];

  always_ff @(posedge clk) begin
    if (lane_start) begin
      beat_strip_end <= walk_strip_last;
      beat_level_end <= walk_level_last;
      rotate_base <= row_base[2:0] + walk_row[2:0] - 3'd3;
      for (int k = 0; k < 7; k++)
        rotate_rows[k] <= ({1'b0, walk_row} + 12'(k) >= 12'd3) && (3'(k) <= {1'b0, rows_below} + 3'd3);
    end
  end

  // counts of the level
  logic [22:0] started;

  always_ff @(posedge clk) begin
    if (!reset_n || level_start) begin
      started <= '0;
      pace_count <= '0;
      lane_row <= '0;
      row_base <= '0;
    end else begin
      if (lane_start) begin
        started <= started + 23'd1;
        lane_row <= row_base + {6'd0, walk_row};
        if (walk_strip_last)
          row_base <= row_base + {5'd0, cfg_height};
      end
      // a pixel counts for pacing from 14 cycles before the lanes are free of it
      if (PACE_PHASE == 0 ? lane_start : running && phase == 5'(PACE_PHASE - 1))
        pace_count <= pace_count + 23'd1;
    end
  end

  // first-map pacing
  logic        pace_step;
  logic        pace_valid;
  logic [22:0] pace_index;
  logic [5:0]  pace_strip;
  logic [10:0] pace_last_row;
  logic [5:0]  pace_last_column;
  logic        pace_by_fm;

  window_walk u_pace_walk (
    .clk            (clk),
    .reset_n        (reset_n),
    .level_start    (level_start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .step           (pace_step),
    .valid          (pace_valid),
    .index          (pace_index),
    .strip          (pace_strip),
    .row            (),
    .strip_column   (),
    .first_of_strip (),
    .last_of_strip  (),
    .last_of_level  (),
    .last_row       (pace_last_row),
    .last_column    (pace_last_column),
    .fill_dep       (),
    .flow_dep       (),
    .paced_by_fm    (pace_by_fm)
  );

  logic        pace_issued;
  logic        pace_allowed;
  logic [23:0] pace_limit;
  logic [23:0] room_limit;

  assign pace_issued = issue_end
                     | (issue_strip > pace_strip)
                     | (issue_strip == pace_strip && issue_row > pace_last_row)
                     | (issue_strip == pace_strip && issue_row == pace_last_row && issue_column >= pace_last_column);
  assign pace_allowed = ~pace_by_fm | (pace_count >= pace_index && pace_issued);
  assign pace_step = pace_valid & (~pace_by_fm | fm_accepted > {1'b0, pace_index});
  assign room_limit = {1'b0, started} + 24'd128;

  always_ff @(posedge clk) begin
    if (!reset_n || level_start) begin
      pace_limit <= '0;
      fm_limit <= '0;
    end else begin
      if (pace_valid)
        pace_limit <= pace_allowed ? {1'b0, pace_index} + 24'd1 : {1'b0, pace_index};
      fm_limit <= (room_limit < pace_limit) ? room_limit : pace_limit;
    end
  end

endmodule
