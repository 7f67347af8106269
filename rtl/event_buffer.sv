// Event buffers, one per port: an input register at the tile's inner edge and four
// slots that shift towards the head. Slot 0 is the head and slot 1 the next-head. The
// merger also compares the first two slots as they will be after this cycle's load,
// before the pop, so a pop only shifts registers. Each record counts the cycles it has
// waited. A record that arrives at four full slots spends its first cycle in a waiting
// register and is dropped and counted only if the head does not leave in that cycle.
module event_buffer
  import trig_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    tile_clock_ran,
  input  logic [7:0]              ev_valid,
  input  logic [7:0][EV_BITS-1:0] ev_bitmap,
  input  logic [7:0][39:0]        ev_timestamp,

  input  logic [3:0]              hold,
  input  logic [7:0]              pop,
  output logic [7:0]              head_valid,
  output logic [7:0]              head_ready,
  output logic [7:0][39:0]        head_time,
  output logic [7:0][EV_BITS-1:0] head_bitmap,
  output logic [7:0]              next_valid,
  output logic [7:0][39:0]        next_time,
  output logic [7:0][1:0][39:0]   candidate_time,

  input  logic [7:0]              drop_clear,
  output logic [7:0][31:0]        drop_count
);

  // count + 1 with the carries formed as AND trees rather than a ripple
  function automatic logic [31:0] increment(input logic [31:0] count);
    logic [31:0] carry;
    for (int i = 0; i < 32; i++)
      carry[i] = &(count | ~((32'd1 << i) - 32'd1));
    increment = count ^ carry;
  endfunction

  function automatic logic [3:0] aged(input logic [3:0] age);
    aged = (age == 4'hF) ? 4'hF : age + 4'd1;
  endfunction

  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic                    in_valid;
    logic [39:0]             in_time;
    logic [EV_BITS-1:0]      in_bitmap;
    logic [3:0]              slot_valid;
    logic [3:0][39:0]        slot_time;
    logic [3:0][EV_BITS-1:0] slot_bitmap;
    logic [3:0][3:0]         slot_age;
    logic                    wait_valid;
    logic [39:0]             wait_time;
    logic [EV_BITS-1:0]      wait_bitmap;

    // input register
    // A stopped tile may hold ev_valid high, so only outputs from a cycle in which
    // the tile's clock ran are taken.
    always_ff @(posedge clk) begin
      if (reset)
        in_valid <= 1'b0;
      else
        in_valid <= ev_valid[p] & tile_clock_ran;
      in_time <= ev_timestamp[p];
      in_bitmap <= ev_bitmap[p];
    end

    // slots after the load, before the pop
    // The new record is placed behind the records held now, in a fifth position when
    // all four are full. A pop then moves everything one slot down, so the pop from the
    // merger is the only late select on the slot registers. The waiting register holds a
    // record in the cycle it enters, so the fifth position is the waiting record when
    // there is one.
    logic [4:0]              load;
    logic [4:0]              loaded_valid;
    logic [4:0][39:0]        loaded_time;
    logic [4:0][EV_BITS-1:0] loaded_bitmap;
    logic [4:0][3:0]         loaded_age;

    assign load = {5{in_valid}} & {slot_valid, 1'b1} & ~{1'b0, slot_valid};

    for (genvar k = 0; k < 4; k++) begin : gen_loaded
      assign loaded_valid[k] = slot_valid[k] | load[k];
      assign loaded_time[k] = load[k] ? in_time : slot_time[k];
      assign loaded_bitmap[k] = load[k] ? in_bitmap : slot_bitmap[k];
      assign loaded_age[k] = load[k] ? 4'd0 : aged(slot_age[k]);
    end

    assign loaded_valid[4] = wait_valid | load[4];
    assign loaded_time[4] = wait_valid ? wait_time : in_time;
    assign loaded_bitmap[4] = wait_valid ? wait_bitmap : in_bitmap;
    assign loaded_age[4] = wait_valid ? 4'd1 : 4'd0;

    always_ff @(posedge clk) begin
      if (reset)
        slot_valid <= '0;
      else if (pop[p])
        slot_valid <= loaded_valid[4:1];
      else
        slot_valid <= loaded_valid[3:0];
    end

    always_ff @(posedge clk) begin
      if (pop[p]) begin
        slot_time <= loaded_time[4:1];
        slot_bitmap <= loaded_bitmap[4:1];
        slot_age <= loaded_age[4:1];
      end else begin
        slot_time <= loaded_time[3:0];
        slot_bitmap <= loaded_bitmap[3:0];
        slot_age <= loaded_age[3:0];
      end
    end

    // waiting record
    // A record loaded into the fifth position enters the buffer in the next cycle, and
    // only that cycle's pop decides whether it is kept. Without a pop it is dropped and
    // the next arrival takes its place. A waiting record is always younger than the four
    // slots, so its age is 0 and it moves into slot 3 with age 1.
    always_ff @(posedge clk) begin
      if (reset)
        wait_valid <= 1'b0;
      else
        wait_valid <= load[4] && (wait_valid || !pop[p]);
    end

    always_ff @(posedge clk) begin
      if (load[4]) begin
        wait_time <= in_time;
        wait_bitmap <= in_bitmap;
      end
    end

    // drops
    // The drop depends on this cycle's pop, which comes late out of the merger's rank,
    // so the drop is registered and counted one cycle later.
    logic drop;
    logic drop_q;

    assign drop = wait_valid && !pop[p];

    always_ff @(posedge clk) begin
      if (reset)
        drop_q <= 1'b0;
      else
        drop_q <= drop;
    end

    always_ff @(posedge clk) begin
      if (reset || drop_clear[p])
        drop_count[p] <= '0;
      else if (drop_q && !(&drop_count[p]))
        drop_count[p] <= increment(drop_count[p]);
    end

    assign head_valid[p] = slot_valid[0];
    assign head_ready[p] = slot_valid[0] && slot_age[0] >= hold;
    assign head_time[p] = slot_time[0];
    assign head_bitmap[p] = slot_bitmap[0];
    assign next_valid[p] = slot_valid[1];
    assign next_time[p] = slot_time[1];
    assign candidate_time[p] = loaded_time[1:0];
  end

endmodule
