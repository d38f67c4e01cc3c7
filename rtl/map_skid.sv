module map_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        config_valid,
  input  logic        reopen,

  input  logic [15:0] map_tdata,
  input  logic        map_tvalid,
  output logic        map_tready,
  input  logic        map_tlast,

  output logic        first_transfer,
  output logic        head_valid,
  output logic [15:0] head_data,
  output logic        head_last,
  input  logic        pop
);

  logic [1:0][16:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             port_closed;
  logic             port_closed_next;
  logic             port_first;
  logic             port_ready;
  logic             transfer;

  // The port reset closes the port at once but is not timed against clk, so
  // the buffer takes no term from it. What the buffer takes while the port is
  // closed is cleared by the logic reset, which follows within three edges.
  assign transfer = map_tvalid & port_ready;
  assign first_transfer = transfer & port_first;

  // buffer
  always_ff @(posedge clk) begin
    if (transfer) begin
      entry[write_pointer] <= {map_tlast, map_tdata};
    end
  end

  assign head_valid = count != 2'd0;
  assign head_last = entry[read_pointer][16];
  assign head_data = entry[read_pointer][15:0];

  always_comb begin
    count_next = count;
    if (transfer && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !transfer) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      count <= count_next;
      if (transfer) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // port framing
  // The port closes behind every cell with map_tlast and stays closed until
  // the lane has finished that map, so the next map's first cell is never
  // taken while the lane still uses its configuration copy.
  assign port_closed_next = (port_closed | (transfer & map_tlast)) & !reopen;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_closed <= 1'b0;
      port_first <= 1'b1;
      port_ready <= 1'b0;
    end else begin
      port_closed <= port_closed_next;
      if (transfer) begin
        port_first <= map_tlast;
      end
      port_ready <= config_valid & !port_closed_next & (count_next != 2'd2);
    end
  end

  assign map_tready = port_ready & !port_rst;

endmodule
