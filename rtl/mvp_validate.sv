// Validation lanes, the four per-slot result buffers and the window memories.
module mvp_validate (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               scan_en,

  // LANES FROM THE S0 FLOPS
  input  logic [7:0]         exe_valid,
  input  logic [47:0]        exe_wid,
  input  logic [23:0]        exe_slot,
  input  logic [511:0]       exe_result,

  // WINDOW ENTRIES
  input  logic               select,            // T0 selection of this cycle
  input  logic [5:0]         select_wid,
  input  logic [63:0]        entry_open,        // a lane may validate the entry, selection aside
  input  logic [63:0]        entry_writable,    // a buffered result may be written, selection aside
  input  logic [63:0]        discard,
  input  logic               clear,             // a flush that empties the buffers
  input  logic [63:0][3:0]   entry_map,
  input  logic [63:0][11:0]  entry_offset,
  input  logic [63:0][1:0]   entry_class,       // latency class of a result validated now

  // ENTRY UPDATES
  output logic [63:0]        touched,           // a lane or buffer head names the entry
  output logic [63:0][3:0]   claim,
  output logic [63:0][11:0]  claim_offset,
  output logic [63:0][3:0]   untrain,
  output logic [63:0][3:0]   validate,
  output logic [7:0]         validate_class,    // class written with slot s at 2s+1:2s

  // TRAINER READ
  input  logic               read_enable,
  input  logic [5:0]         read_wid,
  output logic [255:0]       read_result
);

  // The j-th lowest clear map bit, with a fit flag at bit 2.
  function automatic logic [2:0] free_slot(input logic [3:0] map, input logic [2:0] rank);
    logic [2:0] result;
    logic [2:0] seen;
    result = '0;
    seen = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (!map[slot]) begin
        if (seen == rank) begin
          result = {1'b1, 2'(slot)};
        end
        seen = seen + 3'd1;
      end
    end
    return result;
  endfunction

  // LANES
  logic [7:0][5:0]   lane_wid;
  logic [7:0][2:0]   lane_position;
  logic [7:0][63:0]  lane_result;
  logic [7:0][63:0]  lane_decode;         // one-hot ID
  logic [7:0][18:0]  lane_record;         // open, class, map and offsets of the lane's entry
  logic [7:0][3:0]   lane_map;
  logic [7:0][11:0]  lane_offset;
  logic [7:0][1:0]   lane_class;
  logic [7:0]        lane_repeat;         // same ID and position as a lower lane
  logic [7:0]        lane_open;
  logic [7:0]        lane_selected;       // the trainer takes the entry this cycle
  logic [7:0][3:0]   lane_hits;
  logic [7:0]        lane_found;
  logic [7:0][1:0]   lane_found_slot;
  logic [7:0]        lane_searching;
  logic [7:0][2:0]   lane_claim_rank;
  logic [7:0][2:0]   lane_free;
  logic [7:0]        lane_claims;
  logic [7:0]        lane_entering;       // enters a buffer unless the trainer takes the entry
  logic [7:0]        lane_on_select;
  logic [7:0][1:0]   lane_target;
  logic [7:0]        lane_drop;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_record[lane] = '0;
      for (int entry = 0; entry < 64; entry++) begin
        lane_record[lane] = lane_record[lane] | ({19{lane_decode[lane][entry]}} & {entry_open[entry], entry_class[entry], entry_map[entry], entry_offset[entry]});
      end
    end
  end

  // The selection is applied after the claims, which it cannot change for other entries.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign lane_wid[lane] = exe_wid[6*lane +: 6];
    assign lane_position[lane] = exe_slot[3*lane +: 3];
    assign lane_result[lane] = exe_result[64*lane +: 64];
    assign lane_decode[lane] = 64'd1 << lane_wid[lane];
    assign lane_offset[lane] = lane_record[lane][11:0];
    assign lane_map[lane] = lane_record[lane][15:12];
    assign lane_class[lane] = lane_record[lane][17:16];
    assign lane_open[lane] = exe_valid[lane] & lane_record[lane][18] & ~lane_repeat[lane];
    assign lane_selected[lane] = select & lane_on_select[lane];

    for (genvar slot = 0; slot < 4; slot++) begin : gen_hit
      assign lane_hits[lane][slot] = lane_map[lane][slot] & (lane_offset[lane][3*slot +: 3] == lane_position[lane]);
    end

    assign lane_found[lane] = |lane_hits[lane];
    assign lane_found_slot[lane] = lane_hits[lane][0] ? 2'd0 : lane_hits[lane][1] ? 2'd1 : lane_hits[lane][2] ? 2'd2 : 2'd3;
    assign lane_searching[lane] = lane_open[lane] & ~lane_found[lane];
    assign lane_free[lane] = free_slot(lane_map[lane], lane_claim_rank[lane]);
    assign lane_claims[lane] = lane_searching[lane] & lane_free[lane][2] & ~lane_selected[lane];
    assign lane_entering[lane] = lane_open[lane] & (lane_found[lane] | lane_free[lane][2]);
    assign lane_on_select[lane] = lane_wid[lane] == select_wid;
    assign lane_target[lane] = lane_found[lane] ? lane_found_slot[lane] : lane_free[lane][1:0];
  end

  // LANE ORDER
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_repeat[lane] = 1'b0;
      lane_claim_rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        if (exe_valid[lower] && lane_wid[lower] == lane_wid[lane] && lane_position[lower] == lane_position[lane]) begin
          lane_repeat[lane] = 1'b1;
        end
        if (lane_searching[lower] && lane_wid[lower] == lane_wid[lane]) begin
          lane_claim_rank[lane] = lane_claim_rank[lane] + 3'd1;
        end
      end
    end
  end

  // RESULT BUFFERS
  logic [3:0]        head_present;
  logic [3:0]        head_write;
  logic [3:0][5:0]   head_wid;
  logic [3:0][63:0]  head_result;
  logic [3:0][1:0]   head_class;
  logic [3:0][7:0]   buffer_drop;

  // Each buffer is a ring of four places. A flushed result keeps its place, invalid, until it leaves as the head.
  for (genvar slot = 0; slot < 4; slot++) begin : gen_buffer
    logic [3:0][5:0]       held_wid;
    logic [3:0][1:0]       held_class;
    logic [3:0][63:0]      held_result;
    logic [3:0]            held_valid;
    logic [1:0]            head;
    logic [2:0]            depth;
    logic [1:0]            tail;
    logic [2:0]            remaining;          // places behind the head
    logic [3:0]            occupied;           // places still taken after the head leaves
    logic [1:0][7:0]       arrive_case;        // every entering lane, and without the selected entry
    logic [1:0][7:0][2:0]  rank_case;
    logic [1:0][3:0]       arrivals_case;
    logic [1:0][7:0]       accepted_case;
    logic [1:0][3:0][7:0]  write_case;
    logic [7:0]            arrive;
    logic [3:0]            arrivals;
    logic [7:0]            accepted;
    logic [3:0][7:0]       write_lane;         // one-hot lane written into each place

    assign head_wid[slot] = held_wid[head];
    assign head_class[slot] = held_class[head];
    assign head_result[slot] = held_result[head];
    assign head_present[slot] = depth != 3'd0;
    assign head_write[slot] = head_present[slot] & held_valid[head] & entry_writable[head_wid[slot]]
                            & ~(select & (head_wid[slot] == select_wid));
    assign tail = head + depth[1:0];
    assign remaining = depth - 3'(head_present[slot]);

    always_comb begin
      for (int place = 0; place < 4; place++) begin
        occupied[place] = {1'b0, 2'(place) - head - 2'd1} < remaining;
      end

      // Both cases are worked out before the selection settles, which then picks one.
      for (int selection = 0; selection < 2; selection++) begin
        arrivals_case[selection] = '0;
        for (int lane = 0; lane < 8; lane++) begin
          arrive_case[selection][lane] = lane_entering[lane] & (lane_target[lane] == 2'(slot)) & ~(selection[0] & lane_on_select[lane]);
          rank_case[selection][lane] = arrivals_case[selection][2:0];
          accepted_case[selection][lane] = arrive_case[selection][lane] & ({1'b0, remaining} + {1'b0, rank_case[selection][lane]} < 4'd4);
          arrivals_case[selection] = arrivals_case[selection] + 4'(arrive_case[selection][lane]);
        end
        for (int place = 0; place < 4; place++) begin
          for (int lane = 0; lane < 8; lane++) begin
            write_case[selection][place][lane] = accepted_case[selection][lane] && (2'(tail + rank_case[selection][lane][1:0]) == 2'(place));
          end
        end
      end

      arrive = arrive_case[select];
      arrivals = arrivals_case[select];
      accepted = accepted_case[select];
      write_lane = write_case[select];
      buffer_drop[slot] = arrive & ~accepted;
    end

    always_ff @(posedge core_clk) begin
      if (rst || clear) begin
        head <= '0;
        depth <= '0;
      end else begin
        head <= head + 2'(head_present[slot]);
        if ({1'b0, remaining} + arrivals > 4'd4) begin
          depth <= 3'd4;
        end else begin
          depth <= remaining + arrivals[2:0];
        end
      end
    end

    for (genvar place = 0; place < 4; place++) begin : gen_place
      logic        place_clock;
      logic [5:0]  incoming_wid;
      logic [1:0]  incoming_class;
      logic [63:0] incoming_result;
      logic [5:0]  stored_wid;
      logic [1:0]  stored_class;
      logic [63:0] stored_result;
      logic        stored_valid;

      // A free place may take zeros, so its gate opens whenever a lane is valid.
      mvp_clock_gate u_place_gate (
        .clk         (core_clk),
        .enable      (~occupied[place] & (|exe_valid)),
        .test_enable (scan_en),
        .gated_clk   (place_clock)
      );

      always_comb begin
        incoming_wid = '0;
        incoming_class = '0;
        incoming_result = '0;
        for (int lane = 0; lane < 8; lane++) begin
          incoming_wid = incoming_wid | ({6{write_lane[place][lane]}} & lane_wid[lane]);
          incoming_class = incoming_class | ({2{write_lane[place][lane]}} & lane_class[lane]);
          incoming_result = incoming_result | ({64{write_lane[place][lane]}} & lane_result[lane]);
        end
      end

      always_ff @(posedge place_clock) begin
        stored_wid <= incoming_wid;
        stored_class <= incoming_class;
        stored_result <= incoming_result;
      end

      always_ff @(posedge core_clk) begin
        if (|write_lane[place]) begin
          stored_valid <= 1'b1;
        end else if (discard[stored_wid]) begin
          stored_valid <= 1'b0;
        end
      end

      assign held_wid[place] = stored_wid;
      assign held_class[place] = stored_class;
      assign held_result[place] = stored_result;
      assign held_valid[place] = stored_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_drop[lane] = buffer_drop[0][lane] | buffer_drop[1][lane] | buffer_drop[2][lane] | buffer_drop[3][lane];
    end
  end

  // ENTRY UPDATES
  logic [7:0][3:0]   lane_claim_slot;     // one-hot slot claimed by the lane
  logic [7:0][3:0]   lane_drop_slot;      // one-hot slot marked untrained by the lane
  logic [3:0][63:0]  head_decode;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane_slot
    assign lane_claim_slot[lane] = lane_claims[lane] ? 4'd1 << lane_target[lane] : 4'd0;
    assign lane_drop_slot[lane] = lane_drop[lane] ? 4'd1 << lane_target[lane] : 4'd0;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : gen_head_decode
    assign head_decode[slot] = head_present[slot] ? 64'd1 << head_wid[slot] : 64'd0;
  end

  for (genvar entry = 0; entry < 64; entry++) begin : gen_update
    logic [7:0] named;                  // valid lanes with this ID

    for (genvar lane = 0; lane < 8; lane++) begin : gen_named
      assign named[lane] = exe_valid[lane] & lane_decode[lane][entry];
    end

    assign touched[entry] = (|named) | head_decode[0][entry] | head_decode[1][entry] | head_decode[2][entry] | head_decode[3][entry];

    for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
      logic [7:0] claiming;
      logic [7:0] dropping;
      logic [2:0] position;

      for (genvar lane = 0; lane < 8; lane++) begin : gen_claim
        assign claiming[lane] = lane_decode[lane][entry] & lane_claim_slot[lane][slot];
        assign dropping[lane] = lane_decode[lane][entry] & lane_drop_slot[lane][slot];
      end

      always_comb begin
        position = '0;
        for (int lane = 0; lane < 8; lane++) begin
          position = position | ({3{claiming[lane]}} & lane_position[lane]);
        end
      end

      assign claim[entry][slot] = |claiming;
      assign claim_offset[entry][3*slot +: 3] = position;
      assign untrain[entry][slot] = |dropping;
      assign validate[entry][slot] = head_write[slot] & head_decode[slot][entry];
    end
  end

  assign validate_class = {head_class[3], head_class[2], head_class[1], head_class[0]};

  // WINDOW MEMORIES
  mvp_regfile_64x64 u_slot_mem0 (
    .clk   (core_clk),
    .ren   (read_enable),
    .raddr (read_wid),
    .rdata (read_result[63:0]),
    .wen   (head_write[0]),
    .waddr (head_wid[0]),
    .wdata (head_result[0])
  );

  mvp_regfile_64x64 u_slot_mem1 (
    .clk   (core_clk),
    .ren   (read_enable),
    .raddr (read_wid),
    .rdata (read_result[127:64]),
    .wen   (head_write[1]),
    .waddr (head_wid[1]),
    .wdata (head_result[1])
  );

  mvp_regfile_64x64 u_slot_mem2 (
    .clk   (core_clk),
    .ren   (read_enable),
    .raddr (read_wid),
    .rdata (read_result[191:128]),
    .wen   (head_write[2]),
    .waddr (head_wid[2]),
    .wdata (head_result[2])
  );

  mvp_regfile_64x64 u_slot_mem3 (
    .clk   (core_clk),
    .ren   (read_enable),
    .raddr (read_wid),
    .rdata (read_result[255:192]),
    .wen   (head_write[3]),
    .waddr (head_wid[3]),
    .wdata (head_result[3])
  );

endmodule
