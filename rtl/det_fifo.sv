module det_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        stored,

  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,
  output logic [1:0]  det_tid,
  output logic        det_tlast
);

  localparam int DEPTH = 64;

  // input stage
  logic        stage_valid;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stage_data <= push_data;
    end
  end

  // memory
  logic        read;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [6:0]  count;
  logic [63:0] read_data;

  sram_2p_64x64 u_ram (
    .clk(clk),
    .write(stage_valid),
    .write_addr(write_address),
    .write_data(stage_data),
    .read(read),
    .read_addr(read_address),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
    end else begin
      if (stage_valid) begin
        write_address <= write_address + 6'd1;
      end
      if (read) begin
        read_address <= read_address + 6'd1;
      end
      count <= count + 7'(stage_valid) - 7'(read);
    end
  end

  // The full flag is registered and counts the stage and a push in this
  // cycle without the reads, so the lanes never see det_tready.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
    end else begin
      full <= 32'(count) + 32'(stage_valid) + 32'(push) >= DEPTH;
    end
  end

  // output registers
  // Read data lands in the wrapper's register two edges after the read and
  // must move on the edge after that, because a further read overwrites it.
  // A read is issued only when that move is certain to find room.
  logic        read_pending;
  logic        data_held;
  logic        head_valid;
  logic        next_valid;
  logic [63:0] head_data;
  logic [63:0] next_data;
  logic        pop;
  logic        move;
  logic        held_after;
  logic        room_after;

  // The port reset is not timed against clk, so the pop takes no term from
  // it. A record popped while the port is closed is lost with the reset that
  // follows.
  assign pop = head_valid && det_tready;
  assign move = data_held && !(next_valid && !pop);
  assign held_after = read_pending || (data_held && !move);
  assign room_after = !((next_valid && !pop) || (move && ((head_valid && !pop) || next_valid)));
  assign read = count != '0 && (!held_after || room_after);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      data_held <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      read_pending <= read;
      data_held <= held_after;
      head_valid <= next_valid || (head_valid && !pop) || move;
      next_valid <= (next_valid && !pop) || (move && ((head_valid && !next_valid && !pop) || (next_valid && pop)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_data <= '0;
    end else if (pop && next_valid) begin
      head_data <= next_data;
    end else if (move && (pop || !head_valid)) begin
      head_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (move && ((head_valid && !next_valid && !pop) || (next_valid && pop))) begin
      next_data <= read_data;
    end
  end

  assign stored = stage_valid || count != '0 || read_pending || data_held || head_valid;

  assign det_tvalid = head_valid && !port_rst;
  assign det_tdata = head_data;
  assign det_tid = head_data[62:61];
  assign det_tlast = head_data[63];

endmodule
