// Zone sequencer on the ungated core clock.
// Closed zones are taken in turn from the two buffer halves. For each one we
// issue the pass-1 and pass-2 photon reads, start the readout sweep and set
// the four gate enables so that every region is clocked exactly around its
// accesses. The read registers here are copied into the photon buffer's own
// address register one edge later, so a read issued at edge T is latched by
// the SRAM at edge T + 2.

module cdm_sequencer #(
  parameter int REASSIGN_CYCLES = 1
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       quiesce,

  // zones from the parser
  input  logic [1:0] half_closed,
  input  logic [9:0] next_count,
  input  logic       zone_open,
  output logic       process_half,
  output logic       zone_take,
  output logic       half_free,
  output logic       free_half,

  // photon reads
  output logic       read_request,
  output logic       read_half,
  output logic [8:0] read_address,
  output logic       read_pass2,

  // scoring and readout
  output logic       zone_begin,
  output logic       in_pass,
  output logic       sweep_load,
  output logic       sweep_start,
  output logic       sweep_clear_only,
  input  logic       sweep_done,
  input  logic       readout_idle,

  // code-table writes
  input  logic       table_request,
  input  logic       table_write,

  output logic [3:0] gate_enable,
  output logic       core_busy
);

  // Reassignment registers a photon at read edges 5 and 6 and needs edge 7
  // to drop its weight_valid. Gate 3 therefore opens 6 edges after the first
  // pass-2 read is issued and closes 9 edges after the last one.
  localparam logic [3:0] ReassignOpen = 4'd5;
  localparam logic [3:0] ReassignClose = 4'd8;

  // Counts, after the last pass-2 read is issued, for freeing the half,
  // arming the sweep and closing gate 2 after the last histogram write.
  localparam logic [3:0] TailFree = 4'd1;
  localparam logic [3:0] TailSweep = 4'd7;
  localparam logic [3:0] TailPassEnd = 4'd8;

  // Cycles from sweep_start to the earliest next zone, so that its first
  // pass-1 read comes 516 edges after the first sweep read.
  localparam logic [9:0] ZoneSpacing = 10'd514;

  typedef enum logic [2:0] {
    StateClear,
    StateIdle,
    StatePass1,
    StateDrain,
    StatePass2,
    StateTail,
    StateArm
  } state_t;

  state_t     state;
  logic [8:0] last_index;
  logic [8:0] index;
  logic       phase;
  logic       drain_step;
  logic       active_half;
  logic [3:0] head_count;
  logic [3:0] tail_count;
  logic [9:0] spacing;
  logic       sweep_finished;
  logic       clear_pending;

  logic       reading;
  logic       passing;
  logic       reassigning;
  logic       sweeping;
  logic       readout_busy_seen;

  logic       reading_next;
  logic       passing_next;
  logic       reassigning_next;
  logic       sweeping_next;
  logic       arm;
  logic       take_reads;
  logic       issue_pass2;

  // Start and arm conditions
  assign zone_take = (state == StateIdle)
                  && half_closed[process_half]
                  && (spacing == ZoneSpacing)
                  && (sweep_finished || sweep_done);
  assign take_reads = zone_take && (next_count != 10'd0);
  assign arm = readout_idle
            && ((state == StateClear) || ((state == StateTail) && (tail_count >= TailSweep)));
  assign sweep_load = (state == StateArm) && readout_idle;
  assign issue_pass2 = (state == StatePass2) && !phase;

  // Zone state machine and photon reads
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= StateClear;
      process_half <= 1'b0;
      active_half <= 1'b0;
      last_index <= '0;
      index <= '0;
      phase <= 1'b0;
      drain_step <= 1'b0;
      read_request <= 1'b0;
      read_half <= 1'b0;
      read_address <= '0;
      read_pass2 <= 1'b0;
      zone_begin <= 1'b0;
      sweep_start <= 1'b0;
      sweep_clear_only <= 1'b0;
      clear_pending <= 1'b1;
    end else begin
      read_request <= 1'b0;
      zone_begin <= 1'b0;
      sweep_start <= 1'b0;
      case (state)
        StateClear: begin
          if (arm) begin
            state <= StateArm;
          end
        end
        StateIdle: begin
          if (zone_take) begin
            zone_begin <= 1'b1;
            process_half <= !process_half;
            active_half <= process_half;
            read_half <= process_half;
            last_index <= next_count[8:0] - 9'd1;
            if (next_count == 10'd0) begin
              state <= StateTail;
            end else begin
              read_request <= 1'b1;
              read_address <= '0;
              read_pass2 <= 1'b0;
              index <= 9'd1;
              drain_step <= 1'b0;
              if (next_count == 10'd1) begin
                state <= StateDrain;
              end else begin
                state <= StatePass1;
              end
            end
          end
        end
        StatePass1: begin
          read_request <= 1'b1;
          read_address <= index;
          index <= index + 9'd1;
          if (index == last_index) begin
            state <= StateDrain;
          end
        end
        StateDrain: begin
          drain_step <= 1'b1;
          if (drain_step) begin
            state <= StatePass2;
            index <= '0;
            phase <= 1'b0;
          end
        end
        StatePass2: begin
          if (!phase) begin
            read_request <= 1'b1;
            read_address <= index;
            read_pass2 <= 1'b1;
            index <= index + 9'd1;
            phase <= (REASSIGN_CYCLES == 2);
            if (index == last_index) begin
              state <= StateTail;
            end
          end else begin
            phase <= 1'b0;
          end
        end
        StateTail: begin
          if (arm) begin
            state <= StateArm;
          end
        end
        StateArm: begin
          if (readout_idle) begin
            sweep_start <= 1'b1;
            sweep_clear_only <= clear_pending;
            clear_pending <= 1'b0;
            state <= StateIdle;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  // Pass timing counters, parked at 15 between zones
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_count <= '1;
      tail_count <= '1;
    end else begin
      if (issue_pass2 && (index == '0)) begin
        head_count <= '0;
      end else if (head_count != '1) begin
        head_count <= head_count + 4'd1;
      end
      if ((zone_take && (next_count == 10'd0)) || (issue_pass2 && (index == last_index))) begin
        tail_count <= '0;
      end else if (tail_count != '1) begin
        tail_count <= tail_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_free <= 1'b0;
      free_half <= 1'b0;
    end else begin
      half_free <= (tail_count == TailFree);
      free_half <= active_half;
    end
  end

  // Zone spacing after each sweep start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spacing <= '0;
      sweep_finished <= 1'b0;
    end else begin
      if (sweep_load) begin
        spacing <= '0;
      end else if (spacing != ZoneSpacing) begin
        spacing <= spacing + 10'd1;
      end
      if (sweep_load) begin
        sweep_finished <= 1'b0;
      end else if (sweep_done) begin
        sweep_finished <= 1'b1;
      end
    end
  end

  // Stamp port held until the clear sweep after a reset has finished
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_busy <= 1'b1;
    end else if (sweep_done) begin
      core_busy <= 1'b0;
    end
  end

  // Gate reasons
  assign reading_next = take_reads || (reading && (tail_count != TailFree));
  assign passing_next = zone_take || (passing && (tail_count != TailPassEnd));
  assign reassigning_next = (head_count == ReassignOpen) || (reassigning && (tail_count != ReassignClose));
  assign sweeping_next = arm || (sweeping && !sweep_done);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      passing <= 1'b0;
      reassigning <= 1'b0;
      sweeping <= 1'b0;
      readout_busy_seen <= 1'b0;
    end else begin
      reading <= reading_next;
      passing <= passing_next;
      reassigning <= reassigning_next;
      sweeping <= sweeping_next;
      if (arm) begin
        readout_busy_seen <= 1'b0;
      end else if (!readout_idle) begin
        readout_busy_seen <= 1'b1;
      end
    end
  end

  assign in_pass = passing;

  // Gate enables, cleared one cycle ahead of the internal reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_enable <= '0;
    end else if (quiesce) begin
      gate_enable <= '0;
    end else begin
      gate_enable[0] <= zone_open || reading_next;
      gate_enable[1] <= passing_next || sweeping_next || table_request || table_write;
      gate_enable[2] <= reassigning_next;
      gate_enable[3] <= arm || (state == StateArm) || (gate_enable[3] && !(readout_busy_seen && readout_idle));
    end
  end

endmodule
