// ============================================================================
// rme_sequencer.v  Step schedule, feed shadow and advance decision
// ============================================================================

module rme_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Hold sources
    input  wire         pause,
    input  wire         hold_request,
    input  wire         pp_ready,
    input  wire         pp_room,

    // Map descriptors from the loader
    input  wire [2:0]   map_tail,
    output wire [2:0]   map_head,
    input  wire [15:0]  map_ebase,
    input  wire [63:0]  map_sbase,
    input  wire [7:0]   map_pos,
    input  wire [27:0]  map_track,
    input  wire [3:0]   map_flag,

    // Loader stream position
    input  wire [2:0]   pos_map,
    input  wire [10:0]  pos_beats,
    input  wire         loader_busy,

    // Slot releases
    output wire [23:0]  search_release,
    output wire [3:0]   exemplar_release,

    // Advance decision and step descriptor, depth 0
    output reg          adv0,
    output reg          search_read0,
    output reg          exemplar_read0,

    // Step descriptor, depth 1
    output reg          search_read1,
    output reg  [6:0]   search_word1,
    output reg  [15:0]  search_slot1,
    output reg  [1:0]   feed_chunk1,
    output reg          feed_valid1,
    output reg          feed_half1,
    output reg  [2:0]   feed_phase1,
    output reg          exemplar_read1,
    output reg  [7:0]   exemplar_addr1,
    output reg  [4:0]   exemplar_byte1,
    output reg  [6:0]   ctl1,

    // Post-processor input tag
    input  wire         pp_valid,
    output wire         pp_first,
    output reg  [1:0]   pp_pos,
    output reg  [6:0]   pp_track,
    output reg          pp_error,

    // Status
    output wire         busy,
    output reg          held,
    output reg  [15:0]  map_period,
    output reg  [15:0]  map_count
);

    // ------------------------------------------------------------------------
    // Tile slice-machine contract
    // ------------------------------------------------------------------------

    // Chunk buffer depth of each tile row.
    localparam [3:0] BUFFER_CHUNKS = 4'd12;
    // A chunk k of a word whose frame starts at step F is in the tile's next
    // slice register in time for a load issued at step F + LOAD_LEAD + k.
    localparam [4:0] LOAD_LEAD     = 5'd5;
    // Steps after the last drain step that flush the array pipeline.
    localparam [3:0] FLUSH_STEPS   = 4'd8;

    localparam [10:0] FIRST_NEED = 11'd1260;   // row 15, word 0

    integer k;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [2:0]  frame_step;
    reg        frame_start;        // frame_step == 0
    reg        frame_middle;       // frame_step == 4
    reg        slice_start;        // compute_v == 0

    // Feed side
    reg [2:0]  feed_map;
    reg [2:0]  feed_phase;
    reg [6:0]  feed_word;
    reg [10:0] feed_need;
    reg        feed_map_ok;
    reg [15:0] feed_slot_first;
    reg [15:0] feed_slot_second;
    reg        frame_send;
    reg [2:0]  frame_phase;
    reg [6:0]  frame_word;
    reg [15:0] frame_slot_second;
    reg        frame_last;
    reg [8:0]  ahead;              // bytes sent minus bytes up to the next slice
    reg [3:0]  age_last;
    reg [3:0]  age_prior;

    // Compute side
    reg [2:0]  compute_map;
    reg [2:0]  compute_phase;
    reg [2:0]  compute_v;
    reg [9:0]  compute_index;      // 6 c + v
    reg [7:0]  exemplar_row_base;
    reg        drain_pending;
    reg        draining;
    reg [7:0]  drain_count;
    reg [3:0]  flush_count;
    reg        flush_active;

    // Loader position, registered
    reg [2:0]  pos_map_q;
    reg [10:0] pos_beats_q;

    // ------------------------------------------------------------------------
    // Descriptor entries in use
    // ------------------------------------------------------------------------

    wire [1:0]  feed_entry    = feed_map[1:0];
    wire [1:0]  compute_entry = compute_map[1:0];
    wire [15:0] feed_sbase    = map_sbase[16 * feed_entry +: 16];
    wire [3:0]  compute_ebase = map_ebase[4 * compute_entry +: 4];
    wire [1:0]  compute_pos   = map_pos[2 * compute_entry +: 2];
    wire [6:0]  compute_track = map_track[7 * compute_entry +: 7];
    wire        compute_flag  = map_flag[compute_entry];

    // The map flags, the room and the slice check are registered. Each is
    // read at most once a frame or once a slice, and a value one cycle old
    // only delays a step.
    reg  compute_map_ok;
    wire feed_has_map    = (feed_map != map_tail);
    wire compute_has_map = (compute_map != map_tail);

    assign map_head = compute_map;

    // ------------------------------------------------------------------------
    // Feeder slots of the feed phase
    // ------------------------------------------------------------------------

    // In phase u feeder k serves rows u + d and u + d + 8, d = (k - u) mod 8.
    // When d is even the row of tiles 0..3 is read first.
    function [1:0] mod3_add;
        input [1:0] a;
        input [1:0] b;
        reg   [2:0] s;
        begin
            s = a + b;
            mod3_add = (s >= 3'd3) ? s[1:0] - 2'd3 : s[1:0];
        end
    endfunction

    reg [15:0] slot_first;
    reg [15:0] slot_second;
    reg [2:0]  distance;
    reg [3:0]  row_low;
    reg [1:0]  slot_low;
    reg [1:0]  slot_high;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            distance  = k[2:0] - feed_phase;
            row_low   = {1'b0, feed_phase} + {1'b0, distance};
            slot_low  = mod3_add(feed_sbase[2 * k +: 2], {1'b0, row_low[3]});
            slot_high = mod3_add(slot_low, 2'd1);
            slot_first[2 * k +: 2]  = distance[0] ? slot_high : slot_low;
            slot_second[2 * k +: 2] = distance[0] ? slot_low : slot_high;
        end
    end

    // ------------------------------------------------------------------------
    // Feed shadow
    // ------------------------------------------------------------------------

    // The frame may send its word when every row's buffer keeps room for all
    // four chunks, counting only the pops of loads already issued.
    wire [2:0] room_fraction = 3'd5 - ahead[2:0];
    wire [9:0] room_need     = {1'b0, ahead} + 10'd11 + {7'd0, room_fraction};
    reg        room;

    always @(posedge clk) begin
        if (!rst_n)
            room <= 1'b0;
        else
            room <= (room_need <= {3'd0, BUFFER_CHUNKS, 3'd0});
    end

    // The words of a frame are present once the loader has written word w of
    // row u + 15, the highest row that the frame reads.
    reg  present;

    always @(posedge clk) begin
        if (!rst_n)
            present <= 1'b0;
        else
            present <= (pos_map_q != feed_map) || (pos_beats_q > feed_need);
    end

    wire need_word   = frame_start & feed_map_ok & room;
    wire send        = need_word & present;
    wire wait_word   = need_word & ~present;

    // The last byte of the next slice lies in chunk last_chunk of the sent
    // word that is back words before the latest one. It is in the tile in
    // time once that word's frame is LOAD_LEAD + last_chunk steps old.
    wire [8:0] past_end   = ahead - 9'd21;
    wire [2:0] back       = past_end[7:5];
    wire [4:0] end_offset = 5'd20 - ahead[4:0];
    wire [1:0] last_chunk = end_offset[4:3];
    wire [4:0] lead_need  = LOAD_LEAD + {3'd0, last_chunk};
    reg        slice_ready;

    always @(posedge clk) begin
        if (!rst_n)
            slice_ready <= 1'b0;
        else
            slice_ready <= (ahead >= 9'd21)
                         & ((back >= 3'd2)
                         | ((back == 3'd1) & ({1'b0, age_prior} >= lead_need))
                         | ((back == 3'd0) & ({1'b0, age_last} >= lead_need)));
    end

    always @(posedge clk) begin
        if (!rst_n)
            compute_map_ok <= 1'b0;
        else
            compute_map_ok <= compute_has_map;
    end

    // ------------------------------------------------------------------------
    // Step kind and advance decision
    // ------------------------------------------------------------------------

    wire mac_ready = ~slice_start | slice_ready;

    // Step kinds: MAC, DRAIN, FILL (advance without mac or drain, to move
    // the feed or flush the pipeline), or a hold.
    wire computing = compute_map_ok & ~draining & ~drain_pending;
    wire flushing  = ~compute_map_ok & ~draining & ~drain_pending & flush_active;
    wire drain_ok  = pp_ready & ((compute_pos != 2'd2) | pp_room);
    wire drain_go  = draining | (drain_pending & drain_ok);
    wire mac_go    = computing & mac_ready & ~hold_request;

    // A step that is not ready waits at the frame start for the word. A
    // ready step goes on with an empty frame, because the missing word may
    // belong to the next map while this one still has its slices. Within
    // the flush steps after a drain the wait is skipped as well, so that the
    // last drained values are not stranded in the array behind a word of
    // the next map that the stream has not yet delivered.
    wire fill_go   = (computing & ~mac_ready & (~wait_word | flush_active)) | flushing;

    wire advance  = ~pause & (drain_go | mac_go | fill_go);
    wire do_mac   = ~pause & mac_go;
    wire do_drain = ~pause & drain_go;
    wire do_send  = advance & send;
    wire do_load  = do_mac & slice_start;

    wire second_read = frame_middle & frame_send;
    wire phase_end   = (compute_index == 10'd767);
    wire map_end     = phase_end & (compute_phase == 3'd5);
    wire drain_start = do_drain & ~draining;

    // Feed fields of this step: chunk 0..3 of the first word in frame steps
    // 1..4, of the second word in steps 5..7 and 0 of the next frame.
    wire       step_half  = (frame_step == 3'd0) | (frame_step[2] & (frame_step != 3'd4));
    wire [1:0] step_chunk = frame_step[1:0] - 2'd1;

    // ------------------------------------------------------------------------
    // Descriptor, depth 0
    // ------------------------------------------------------------------------

    reg [6:0]  search_word0;
    reg [15:0] search_slot0;
    reg [1:0]  feed_chunk0;
    reg        feed_valid0;
    reg        feed_half0;
    reg [2:0]  feed_phase0;
    reg [7:0]  exemplar_addr0;
    reg [4:0]  exemplar_byte0;
    reg [6:0]  ctl0;
    reg        search_release0;
    reg [2:0]  release_phase0;
    reg        exemplar_release0;

    always @(posedge clk) begin
        if (!rst_n) begin
            adv0              <= 1'b0;
            search_read0      <= 1'b0;
            exemplar_read0    <= 1'b0;
            feed_valid0       <= 1'b0;
            ctl0              <= 7'd0;
            search_release0   <= 1'b0;
            exemplar_release0 <= 1'b0;
        end else begin
            adv0              <= advance;
            search_read0      <= do_send | (advance & second_read);
            exemplar_read0    <= do_mac;
            feed_valid0       <= advance & frame_send;
            ctl0              <= {do_mac, do_mac & (compute_phase == 3'd0) & (compute_index == 10'd0),
                                  do_load, do_drain, drain_count[7:5]};
            search_release0   <= advance & second_read & frame_last;
            exemplar_release0 <= do_mac & phase_end & (compute_pos == 2'd2);
        end
    end

    always @(posedge clk) begin
        search_word0   <= frame_start ? feed_word : frame_word;
        search_slot0   <= frame_start ? feed_slot_first : frame_slot_second;
        feed_chunk0    <= step_chunk;
        feed_half0     <= step_half;
        feed_phase0    <= frame_phase;
        exemplar_addr0 <= exemplar_row_base + {3'd0, compute_index[9:5]};
        exemplar_byte0 <= compute_index[4:0];
        release_phase0 <= frame_phase;
    end

    // ------------------------------------------------------------------------
    // Descriptor, depth 1
    // ------------------------------------------------------------------------

    reg        search_release1;
    reg [2:0]  release_phase1;
    reg        exemplar_release1;

    always @(posedge clk) begin
        if (!rst_n) begin
            search_read1      <= 1'b0;
            exemplar_read1    <= 1'b0;
            feed_valid1       <= 1'b0;
            ctl1              <= 7'd0;
            search_release1   <= 1'b0;
            exemplar_release1 <= 1'b0;
        end else begin
            search_read1      <= search_read0;
            exemplar_read1    <= exemplar_read0;
            feed_valid1       <= feed_valid0;
            ctl1              <= ctl0;
            search_release1   <= search_release0;
            exemplar_release1 <= exemplar_release0;
        end
    end

    always @(posedge clk) begin
        search_word1   <= search_word0;
        search_slot1   <= search_slot0;
        feed_chunk1    <= feed_chunk0;
        feed_half1     <= feed_half0;
        feed_phase1    <= feed_phase0;
        exemplar_addr1 <= exemplar_addr0;
        exemplar_byte1 <= exemplar_byte0;
        release_phase1 <= release_phase0;
    end

    // ------------------------------------------------------------------------
    // Slot release counts
    // ------------------------------------------------------------------------

    // Row r of a map is last read in phase min(r, 5). The end of phase u < 5
    // frees one slot of bank u, and the end of phase 5 two slots of every bank.
    reg [2:0] release_count [0:7];
    reg [3:0] exemplar_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1)
                release_count[k] <= 3'd0;
            exemplar_count <= 4'd0;
        end else begin
            if (search_release1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    if (release_phase1 == 3'd5)
                        release_count[k] <= release_count[k] + 3'd2;
                    else if (release_phase1 == k[2:0])
                        release_count[k] <= release_count[k] + 3'd1;
                end
            end
            if (exemplar_release1)
                exemplar_count <= exemplar_count + 4'd1;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_release
            assign search_release[3 * b +: 3] = release_count[b];
        end
    endgenerate

    assign exemplar_release = exemplar_count;

    // ------------------------------------------------------------------------
    // Step counters
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        pos_map_q   <= pos_map;
        pos_beats_q <= pos_beats;
    end

    // Exemplar row u of a map sits in slot (ebase + u) mod 10 of u_ebank.
    reg [7:0] ebase_addr;

    always @(*) begin
        case (compute_ebase)
            4'd1:    ebase_addr = 8'd24;
            4'd2:    ebase_addr = 8'd48;
            4'd3:    ebase_addr = 8'd72;
            4'd4:    ebase_addr = 8'd96;
            4'd5:    ebase_addr = 8'd120;
            4'd6:    ebase_addr = 8'd144;
            4'd7:    ebase_addr = 8'd168;
            4'd8:    ebase_addr = 8'd192;
            4'd9:    ebase_addr = 8'd216;
            default: ebase_addr = 8'd0;
        endcase
    end

    wire [8:0] ahead_sent = ahead + (do_send ? 9'd32 : 9'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_step        <= 3'd0;
            frame_start       <= 1'b1;
            frame_middle      <= 1'b0;
            slice_start       <= 1'b1;
            feed_map          <= 3'd0;
            feed_phase        <= 3'd0;
            feed_word         <= 7'd0;
            feed_need         <= FIRST_NEED;
            feed_map_ok       <= 1'b0;
            frame_send        <= 1'b0;
            frame_phase       <= 3'd0;
            frame_word        <= 7'd0;
            frame_last        <= 1'b0;
            ahead             <= 9'd0;
            age_last          <= 4'd15;
            age_prior         <= 4'd15;
            compute_map       <= 3'd0;
            compute_phase     <= 3'd0;
            compute_v         <= 3'd0;
            compute_index     <= 10'd0;
            exemplar_row_base <= 8'd0;
            drain_pending     <= 1'b0;
            draining          <= 1'b0;
            drain_count       <= 8'd0;
            flush_count       <= 4'd0;
            flush_active      <= 1'b0;
            pp_pos            <= 2'd0;
            pp_track          <= 7'd0;
            pp_error          <= 1'b0;
        end else begin
            feed_map_ok      <= feed_has_map;
            feed_slot_first  <= slot_first;
            feed_slot_second <= slot_second;

            // Exemplar row base follows the compute map until its first step
            if (compute_phase == 3'd0 && compute_index == 10'd0)
                exemplar_row_base <= ebase_addr;

            if (advance) begin
                frame_step   <= frame_step + 3'd1;
                frame_start  <= (frame_step == 3'd7);
                frame_middle <= (frame_step == 3'd3);

                // Frame start sends the next word to every row, or nothing
                if (frame_start) begin
                    frame_send <= send;
                    if (send) begin
                        frame_phase       <= feed_phase;
                        frame_word        <= feed_word;
                        frame_slot_second <= feed_slot_second;
                        frame_last        <= (feed_word == 7'd83);
                        feed_need         <= feed_need + 11'd1;
                        if (feed_word == 7'd83) begin
                            feed_word <= 7'd0;
                            if (feed_phase == 3'd5) begin
                                feed_phase <= 3'd0;
                                feed_map   <= feed_map + 3'd1;
                                feed_need  <= FIRST_NEED;
                            end else begin
                                feed_phase <= feed_phase + 3'd1;
                            end
                        end else begin
                            feed_word <= feed_word + 7'd1;
                        end
                    end
                end

                // Shadow of the tile buffers
                ahead <= ahead_sent - (do_load ? 9'd21 : 9'd0);
                if (do_send) begin
                    age_prior <= (age_last == 4'd15) ? 4'd15 : age_last + 4'd1;
                    age_last  <= 4'd1;
                end else begin
                    age_prior <= (age_prior == 4'd15) ? 4'd15 : age_prior + 4'd1;
                    age_last  <= (age_last == 4'd15) ? 4'd15 : age_last + 4'd1;
                end

                // MAC steps, u outermost, then c, then v
                if (do_mac) begin
                    compute_v   <= (compute_v == 3'd5) ? 3'd0 : compute_v + 3'd1;
                    slice_start <= (compute_v == 3'd5);
                    if (phase_end) begin
                        compute_index     <= 10'd0;
                        exemplar_row_base <= (exemplar_row_base == 8'd216) ? 8'd0 : exemplar_row_base + 8'd24;
                        if (map_end) begin
                            compute_phase <= 3'd0;
                            drain_pending <= 1'b1;
                        end else begin
                            compute_phase <= compute_phase + 3'd1;
                        end
                    end else begin
                        compute_index <= compute_index + 10'd1;
                    end
                end

                // Drain, tile t in drain steps 32 t to 32 t + 31
                if (do_drain) begin
                    drain_count <= drain_count + 8'd1;
                    flush_count  <= FLUSH_STEPS;
                    flush_active <= 1'b1;
                    if (drain_start) begin
                        draining      <= 1'b1;
                        drain_pending <= 1'b0;
                        compute_map   <= compute_map + 3'd1;
                        pp_pos        <= compute_pos;
                        pp_track      <= compute_track;
                        pp_error      <= compute_flag;
                    end
                    if (drain_count == 8'd255)
                        draining <= 1'b0;
                end else if (flush_active) begin
                    flush_count  <= flush_count - 4'd1;
                    flush_active <= (flush_count != 4'd1);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Post-processor input count and map period
    // ------------------------------------------------------------------------

    reg [7:0]  value_count;
    reg [15:0] period_count;

    assign pp_first = pp_valid & (value_count == 8'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            value_count  <= 8'd0;
            period_count <= 16'd0;
            map_period   <= 16'd0;
            map_count    <= 16'd0;
            held         <= 1'b0;
        end else begin
            held <= pause;
            if (period_count != 16'hFFFF)
                period_count <= period_count + 16'd1;
            if (pp_valid) begin
                value_count <= value_count + 8'd1;
                if (value_count == 8'd255) begin
                    map_period   <= (period_count == 16'hFFFF) ? 16'hFFFF : period_count + 16'd1;
                    map_count    <= map_count + 16'd1;
                    period_count <= 16'd0;
                end
            end
        end
    end

    assign busy = loader_busy | compute_has_map | drain_pending | draining
                | (value_count != 8'd0) | flush_active;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    // A load is issued only when the shadow holds its slice.
    a_load_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) do_load |-> slice_ready);

    // The shadow never runs past the tile buffers.
    a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) do_send |-> room);

    // A third map drains only into a record FIFO with room.
    a_drain_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        (drain_start && compute_pos == 2'd2) |-> (pp_ready && pp_room));

    // The feed is never behind the compute map, nor more than two maps ahead.
    a_feed_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) (feed_map - compute_map) <= 3'd2);

    // The last value of a map reaches the post-processor within TAIL_STEPS
    // steps of its last drain step. Steps held by PAUSE or by an exemplar
    // write are not counted, every other cycle is.
    localparam [4:0] TAIL_STEPS = 5'd16;

    reg       tail_open;
    reg [4:0] tail_steps;
    wire      tail_step = advance | ~(pause | hold_request);

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_open  <= 1'b0;
            tail_steps <= 5'd0;
        end else if (do_drain && drain_count == 8'd255) begin
            tail_open  <= 1'b1;
            tail_steps <= 5'd0;
        end else if (pp_valid && value_count == 8'd255) begin
            tail_open  <= 1'b0;
        end else if (tail_open && tail_step && tail_steps != 5'd31) begin
            tail_steps <= tail_steps + 5'd1;
        end
    end

    a_drain_tail: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) tail_open |-> (tail_steps <= TAIL_STEPS));
`endif

endmodule
