// Power controller for VDD_PORT. It follows the state table of the power sequence:
// stopping halts the tile clocks, turns the clamps on and asserts the tile resets, in
// that order, and power-up counts 64 cycles of rail good, clocks the tiles for 16
// cycles in reset and releases reset, clamps and clocks in turn. Reset enters the off
// state, and every abort or rail fault passes through stopping to off.
module power_ctrl (
  input  logic       clk,
  input  logic       reset,

  input  logic       pwr_off_req,
  input  logic       pwr_rail_good,
  output logic       pwr_off_ack,

  input  logic       tile_busy,
  output logic       tile_clock_on,
  output logic       tile_clock_ran,
  output logic       clamp_on,
  output logic       tile_reset,
  output logic       running,
  output logic [2:0] state
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] CLOCKING = 3'd2;
  localparam logic [2:0] RELEASING = 3'd3;
  localparam logic [2:0] RUNNING = 3'd4;
  localparam logic [2:0] STOPPING = 3'd5;

  logic off_request;
  logic rail_good;

  sync_bits #(.WIDTH(2)) u_input_sync (
    .clk     (clk),
    .data_in ({pwr_off_req, pwr_rail_good}),
    .data_out({off_request, rail_good})
  );

  // step within releasing and stopping, and cycle count
  logic [1:0] phase;
  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OFF;
      phase <= '0;
      count <= '0;
      tile_clock_on <= 1'b0;
      clamp_on <= 1'b1;
      tile_reset <= 1'b1;
      pwr_off_ack <= 1'b0;
    end else begin
      pwr_off_ack <= 1'b0;
      case (state)
        WAITING: begin
          if (off_request) begin
            state <= OFF;
            pwr_off_ack <= 1'b1;
          end else if (!rail_good) begin
            count <= '0;
          end else if (count == 6'd63) begin
            state <= CLOCKING;
            count <= '0;
            tile_clock_on <= 1'b1;
          end else begin
            count <= count + 6'd1;
          end
        end

        CLOCKING: begin
          if (!rail_good) begin
            state <= STOPPING;
            phase <= 2'd0;
          end else if (count == 6'd15) begin
            state <= RELEASING;
            phase <= 2'd0;
            count <= '0;
            tile_clock_on <= 1'b0;
          end else begin
            count <= count + 6'd1;
          end
        end

        // clocks stopped on entry, then reset, clamps and clocks released 2 cycles apart
        RELEASING: begin
          if (!rail_good) begin
            state <= STOPPING;
            phase <= 2'd0;
            clamp_on <= 1'b1;
          end else if (count == 6'd1) begin
            count <= '0;
            phase <= phase + 2'd1;
            if (phase == 2'd0) begin
              tile_reset <= 1'b0;
            end else if (phase == 2'd1) begin
              clamp_on <= 1'b0;
            end else begin
              tile_clock_on <= 1'b1;
              state <= RUNNING;
            end
          end else begin
            count <= count + 6'd1;
          end
        end

        RUNNING: begin
          if (!rail_good) begin
            state <= STOPPING;
            phase <= 2'd0;
            clamp_on <= 1'b1;
          end else if (off_request) begin
            state <= STOPPING;
            phase <= 2'd0;
          end
        end

        // wait for the router, then clocks, clamps and reset 2 cycles apart
        STOPPING: begin
          if (!rail_good)
            clamp_on <= 1'b1;
          if (phase == 2'd0) begin
            if (!tile_busy) begin
              tile_clock_on <= 1'b0;
              phase <= 2'd1;
              count <= '0;
            end
          end else if (count == 6'd1) begin
            count <= '0;
            phase <= 2'd2;
            if (phase == 2'd1) begin
              clamp_on <= 1'b1;
            end else begin
              tile_reset <= 1'b1;
              state <= OFF;
              pwr_off_ack <= off_request;
            end
          end else begin
            count <= count + 6'd1;
          end
        end

        // off, and the two unused codes
        default: begin
          state <= OFF;
          pwr_off_ack <= off_request;
          if (!off_request) begin
            state <= WAITING;
            count <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      tile_clock_ran <= 1'b0;
    else
      tile_clock_ran <= tile_clock_on;
  end

  assign running = state == RUNNING;

endmodule
