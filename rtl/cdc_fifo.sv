// Four-entry FIFO between two asynchronous clocks with Gray-coded pointers. The words
// are held in the write domain and read through a mux that only the read domain's
// pointer selects, once the synchronized write pointer shows them.
module cdc_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data
);

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [3:0][WIDTH-1:0] words;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            write_pointer_seen;
  logic [2:0]            read_pointer_seen;
  logic [2:0]            write_index;
  logic [2:0]            read_index;

  // write side
  assign write_index = to_binary(write_pointer);
  assign write_full = write_pointer == {~read_pointer_seen[2:1], read_pointer_seen[0]};

  always_ff @(posedge write_clk) begin
    if (write_reset)
      write_pointer <= '0;
    else if (write_valid && !write_full)
      write_pointer <= to_gray(write_index + 3'd1);
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && !write_full)
      words[write_index[1:0]] <= write_data;
  end

  sync_bits #(.WIDTH(3)) u_read_pointer_sync (
    .clk     (write_clk),
    .data_in (read_pointer),
    .data_out(read_pointer_seen)
  );

  // read side
  assign read_index = to_binary(read_pointer);
  assign read_empty = read_pointer == write_pointer_seen;
  assign read_data = words[read_index[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset)
      read_pointer <= '0;
    else if (read_pop && !read_empty)
      read_pointer <= to_gray(read_index + 3'd1);
  end

  sync_bits #(.WIDTH(3)) u_write_pointer_sync (
    .clk     (read_clk),
    .data_in (write_pointer),
    .data_out(write_pointer_seen)
  );

endmodule
