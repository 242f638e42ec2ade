module eq_chan_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] chn_data,
  input  logic [10:0]  chn_addr,
  input  logic         chn_last,
  input  logic         chn_valid,
  output logic         chn_ready,
  output logic [31:0]  block_valid,
  output logic         open,
  output logic [4:0]   open_block,
  output logic         first_request,
  output logic [4:0]   first_block,
  input  logic         first_grant,
  output logic         write_valid,
  output logic [2:0]   write_cluster,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_taken,
  input  logic         feeder_reset,
  input  logic         read_enable
);

  localparam logic [6:0] FULL_UPDATE = 7'd64;

  logic         accept;
  logic         grant;
  logic         write_done;
  logic         hold_valid;
  logic         hold_valid_next;
  logic         hold_first;
  logic         hold_last;
  logic [2:0]   hold_cluster;
  logic [4:0]   hold_block;
  logic [2:0]   hold_row;
  logic [127:0] hold_data;
  logic         hold_clk;
  logic         at_first;
  logic [6:0]   beat_count;
  logic         update_open;
  logic [4:0]   update_block;
  logic         read_busy;

  // gated by the reset itself, so that no transfer is taken in its first cycle
  logic ready_flop;
  assign chn_ready = ready_flop & ~rst;

  assign accept = chn_valid & chn_ready;
  assign grant = first_grant & first_request;
  assign write_done = write_valid & ~read_busy;
  assign hold_valid_next = accept | (hold_valid & ~write_done);

  // The feeders take a write in any cycle without a read, and register their
  // read enable from the same source and reset as this copy. Keeping the copy
  // here saves the handshake a trip out to the feeders and back.
  always_ff @(posedge clk) begin
    if (feeder_reset) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= read_enable;
    end
  end

  // port ready from a flop, so the port takes a beat only into an empty hold register
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= ~hold_valid_next;
    end
  end

  // held beat
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      if (accept) begin
        hold_first <= at_first;
      end else if (grant) begin
        hold_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chn_ready) begin
      hold_last <= chn_last;
      hold_cluster <= chn_addr[10:8];
      hold_block <= chn_addr[7:3];
      hold_row <= chn_addr[2:0];
    end
  end

  // the data bank loads whenever the hold register is empty
  eq_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (chn_ready),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= chn_data;
  end

  // update framing and beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      at_first <= 1'b1;
      beat_count <= 7'd0;
    end else if (accept) begin
      at_first <= chn_last;
      if (at_first) begin
        beat_count <= 7'd1;
      end else if (beat_count != 7'h7f) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // open from the first beat's grant to the last beat's write
  always_ff @(posedge clk) begin
    if (rst) begin
      update_open <= 1'b0;
    end else if (grant) begin
      update_open <= 1'b1;
    end else if (write_done && hold_last) begin
      update_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      update_block <= hold_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 32'd0;
    end else if (write_done && hold_last && beat_count == FULL_UPDATE) begin
      block_valid[update_block] <= 1'b1;
    end
  end

  assign open = update_open;
  assign open_block = update_block;
  assign first_request = hold_valid & hold_first;
  assign first_block = hold_block;

  // every beat of an update goes to the first beat's block
  assign write_valid = hold_valid & ~hold_first;
  assign write_cluster = hold_cluster;
  assign write_address = {update_block, hold_row};
  assign write_data = hold_data;
  assign write_taken = write_done;

  grant_only_on_request : assert property (@(posedge clk) disable iff (rst) !first_grant || first_request);
  write_inside_update : assert property (@(posedge clk) disable iff (rst) !write_valid || update_open);

endmodule
