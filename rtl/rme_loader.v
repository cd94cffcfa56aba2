// ============================================================================
// rme_loader.v  Feature stream framing and bank writes
// ============================================================================

module rme_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Feature stream
    input  wire         s_valid,
    input  wire [255:0] s_data,
    input  wire [8:0]   s_user,
    input  wire         s_last,
    output wire         s_ready,

    // Bank reads decided for the next port cycle but one (depth 0)
    input  wire         search_read0,
    input  wire         exemplar_read0,

    // Slot releases, counted modulo 8 per search bank and 16 for u_ebank
    input  wire [23:0]  search_release,
    input  wire [3:0]   exemplar_release,

    // Hold request for an exemplar write
    output reg          hold_request,

    // Bank writes for the next port cycle, and the head word, which the
    // bank block registers on the grant
    output wire [7:0]   search_write,
    output wire         exemplar_write,
    output wire [7:0]   write_addr,
    output wire [255:0] write_data,

    // Map descriptor queue, entry i in the bits of index i
    output wire [2:0]   map_tail,
    input  wire [2:0]   map_head,
    output wire [15:0]  map_ebase,
    output wire [63:0]  map_sbase,
    output wire [7:0]   map_pos,
    output wire [27:0]  map_track,
    output wire [3:0]   map_flag,

    // Stream position (search map being written, beats written)
    output reg  [2:0]   pos_map,
    output reg  [10:0]  pos_beats,

    output wire         busy,
    output reg          stream_error
);

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_MAP     = 3'd1;
    localparam [2:0] S_PHANTOM = 3'd2;
    localparam [2:0] S_REST    = 3'd3;
    localparam [2:0] S_DISCARD = 3'd4;

    localparam [1:0] P_EXEMPLAR = 2'd0;

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    // Two entries. An entry is freed when its write is granted, and the
    // bank block registers the head word on that edge.
    reg [1:0]   entry_valid;
    reg [8:0]   entry_user [0:1];
    reg [1:0]   entry_last;
    reg         write_ptr;
    reg         read_ptr;
    reg         entry_free;
    reg [255:0] entry_data0;
    reg [255:0] entry_data1;

    wire push  = s_valid & s_ready;
    wire grant;
    wire discard;
    wire pop   = grant | discard;

    reg [1:0] valid_next;

    always @(*) begin
        valid_next = entry_valid;
        if (push)
            valid_next[write_ptr] = 1'b1;
        if (pop)
            valid_next[read_ptr] = 1'b0;
    end

    wire entry_clk0;
    wire entry_clk1;

    rme_clock_gate u_entry_gate0 (
        .clk         (clk),
        .enable      (push & ~write_ptr),
        .test_enable (scan_en),
        .gclk        (entry_clk0)
    );

    rme_clock_gate u_entry_gate1 (
        .clk         (clk),
        .enable      (push & write_ptr),
        .test_enable (scan_en),
        .gclk        (entry_clk1)
    );

    always @(posedge entry_clk0) begin
        entry_data0 <= s_data;
    end

    always @(posedge entry_clk1) begin
        entry_data1 <= s_data;
    end

    always @(posedge clk) begin
        if (push) begin
            entry_user[write_ptr] <= s_user;
            entry_last[write_ptr] <= s_last;
        end
    end

    // TREADY is the free-entry register gated by the loader's own reset
    // copy. A beat offered on the edge that resets the loader would be lost,
    // and the copy is low from the cycle before that edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_ptr   <= 1'b0;
            read_ptr    <= 1'b0;
            entry_free  <= 1'b1;
        end else begin
            if (push)
                write_ptr <= ~write_ptr;
            if (pop)
                read_ptr <= ~read_ptr;
            entry_valid <= valid_next;
            entry_free  <= ~(valid_next[0] & valid_next[1]);
        end
    end

    assign s_ready = entry_free & rst_n;

    // Head of the buffer. TUSER and TLAST of the head are kept in registers
    // of their own, loaded when the head changes, to keep the buffer's read
    // multiplexer out of the framing logic.
    wire       head_valid = entry_valid[read_ptr];
    wire       next_read  = pop ? ~read_ptr : read_ptr;
    wire       head_new   = push & (write_ptr == next_read);
    reg  [8:0] head_user;
    reg        head_last;

    always @(posedge clk) begin
        head_user <= head_new ? s_user : entry_user[next_read];
        head_last <= head_new ? s_last : entry_last[next_read];
    end

    wire [1:0] head_kind  = head_user[1:0];
    wire [6:0] head_track = head_user[8:2];

    assign write_data = read_ptr ? entry_data1 : entry_data0;

    // ------------------------------------------------------------------------
    // Port reads of the coming cycle (depth-1 copies)
    // ------------------------------------------------------------------------

    reg search_read1;
    reg exemplar_read1;

    always @(posedge clk) begin
        if (!rst_n) begin
            search_read1   <= 1'b0;
            exemplar_read1 <= 1'b0;
        end else begin
            search_read1   <= search_read0;
            exemplar_read1 <= exemplar_read0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot rings
    // ------------------------------------------------------------------------

    // Release counts and the queue head come from the sequencer and are
    // registered here first. A count one cycle old only frees a slot later.
    reg [23:0] search_release_q;
    reg [3:0]  exemplar_release_q;
    reg [2:0]  map_head_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            search_release_q   <= 24'd0;
            exemplar_release_q <= 4'd0;
            map_head_q         <= 3'd0;
        end else begin
            search_release_q   <= search_release;
            exemplar_release_q <= exemplar_release;
            map_head_q         <= map_head;
        end
    end

    reg [1:0]  search_ptr   [0:7];
    reg [2:0]  search_alloc [0:7];
    reg [3:0]  exemplar_ptr;
    reg [3:0]  exemplar_alloc;
    wire [7:0] search_free;
    wire [15:0] search_ptr_flat;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_ring
            wire [2:0] in_use = search_alloc[b] - search_release_q[3 * b +: 3];
            assign search_free[b] = (in_use < 3'd3);
            assign search_ptr_flat[2 * b +: 2] = search_ptr[b];
        end
    endgenerate

    wire [3:0] exemplar_in_use = exemplar_alloc - exemplar_release_q;
    wire       exemplar_free   = (exemplar_in_use < 4'd10);

    // ------------------------------------------------------------------------
    // Map descriptor queue
    // ------------------------------------------------------------------------

    reg [3:0]  queue_ebase [0:3];
    reg [15:0] queue_sbase [0:3];
    reg [1:0]  queue_pos   [0:3];
    reg [6:0]  queue_track [0:3];
    reg [3:0]  queue_flag;
    reg [2:0]  queue_tail;

    // Registered, so one cycle late after a push or a retire. Two pushes
    // are always many cycles apart.
    wire [2:0] queue_used = queue_tail - map_head_q;
    reg        queue_room;

    always @(posedge clk) begin
        if (!rst_n)
            queue_room <= 1'b0;
        else
            queue_room <= (queue_used < 3'd4);
    end

    assign map_tail = queue_tail;
    assign map_flag = queue_flag;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            assign map_ebase[4 * q +: 4]  = queue_ebase[q];
            assign map_sbase[16 * q +: 16] = queue_sbase[q];
            assign map_pos[2 * q +: 2]    = queue_pos[q];
            assign map_track[7 * q +: 7]  = queue_track[q];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Framing state
    // ------------------------------------------------------------------------

    reg [2:0] state;
    reg       map_exemplar;
    reg [4:0] row;
    reg [6:0] word;
    reg [1:0] next_pos;        // 0 exemplar, 1..3 scales 0..2
    reg [6:0] target_track;
    reg [3:0] target_ebase;
    reg       target_flag;
    reg [1:0] current_entry;
    reg       phantom_exemplar;
    reg       phantom_open;
    reg       request_done;
    reg [7:0] next_addr;

    // ------------------------------------------------------------------------
    // Beat decode at the head of the buffer
    // ------------------------------------------------------------------------

    wire [2:0] bank       = row[2:0];
    wire       row_start  = (word == 7'd0);
    wire       slot_ok    = ~row_start | (map_exemplar ? exemplar_free : search_free[bank]);
    wire       port_ok    = map_exemplar ? ~exemplar_read1 : ~search_read1;
    wire       last_row   = map_exemplar ? (row == 5'd5) : (row == 5'd20);
    wire       last_word  = map_exemplar ? (word == 7'd23) : (word == 7'd83);
    wire       last_beat  = last_row & last_word;
    wire       last_error = (head_last != last_beat);

    reg  [7:0] row_base;

    always @(*) begin
        if (map_exemplar)
            row_base = {exemplar_ptr, 4'd0} + {1'b0, exemplar_ptr, 3'd0};
        else
            case (search_ptr[bank])
                2'd1:    row_base = 8'd84;
                2'd2:    row_base = 8'd168;
                default: row_base = 8'd0;
            endcase
    end

    wire [7:0] beat_addr = row_start ? row_base : next_addr;

    assign grant   = (state == S_MAP) & head_valid & slot_ok & port_ok;
    assign discard = (state == S_DISCARD) & head_valid;

    assign search_write   = {8{grant & ~map_exemplar}} & (8'd1 << bank);
    assign exemplar_write = grant & map_exemplar;
    assign write_addr     = beat_addr;

    // First beat of a map
    wire       kind_exemplar = (head_kind == 2'd3);
    wire [1:0] scale_pos     = next_pos - 2'd1;
    wire       kind_error    = (head_kind != scale_pos);
    wire       track_error   = (head_track != target_track);
    wire       open_flag     = kind_error | track_error | ((next_pos == 2'd1) & target_flag);

    // Phantom rows
    wire [2:0] phantom_bank = row[2:0];
    wire       phantom_ok   = phantom_exemplar ? exemplar_free : search_free[phantom_bank];
    wire       rest_ok      = map_exemplar ? exemplar_free : search_free[bank];

    // ------------------------------------------------------------------------
    // Framing sequence
    // ------------------------------------------------------------------------

    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            state            <= S_IDLE;
            map_exemplar     <= 1'b0;
            row              <= 5'd0;
            word             <= 7'd0;
            next_pos         <= P_EXEMPLAR;
            target_track     <= 7'd0;
            target_ebase     <= 4'd0;
            target_flag      <= 1'b0;
            current_entry    <= 2'd0;
            phantom_exemplar <= 1'b0;
            phantom_open     <= 1'b0;
            request_done     <= 1'b0;
            hold_request     <= 1'b0;
            next_addr        <= 8'd0;
            exemplar_ptr     <= 4'd0;
            exemplar_alloc   <= 4'd0;
            queue_tail       <= 3'd0;
            queue_flag       <= 4'd0;
            pos_map          <= 3'd0;
            pos_beats        <= 11'd0;
            stream_error     <= 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                search_ptr[i]   <= 2'd0;
                search_alloc[i] <= 3'd0;
            end
        end else begin
            stream_error <= 1'b0;
            hold_request <= 1'b0;

            case (state)

                // Map boundary: decode the first beat
                S_IDLE: begin
                    if (head_valid) begin
                        if (kind_exemplar && next_pos != P_EXEMPLAR) begin
                            // Close the open target with flagged phantom scales
                            state            <= S_PHANTOM;
                            phantom_exemplar <= 1'b0;
                            phantom_open     <= 1'b0;
                            row              <= 5'd0;
                        end else if (kind_exemplar) begin
                            state        <= S_MAP;
                            map_exemplar <= 1'b1;
                            row          <= 5'd0;
                            word         <= 7'd0;
                            target_track <= head_track;
                            target_ebase <= exemplar_ptr;
                            target_flag  <= 1'b0;
                            next_pos     <= 2'd1;
                        end else if (next_pos == P_EXEMPLAR) begin
                            // Scale without its exemplar: flagged phantom exemplar first
                            state            <= S_PHANTOM;
                            phantom_exemplar <= 1'b1;
                            row              <= 5'd0;
                            target_track     <= head_track;
                            target_ebase     <= exemplar_ptr;
                            target_flag      <= 1'b1;
                            stream_error     <= 1'b1;
                        end else if (queue_room) begin
                            state                     <= S_MAP;
                            map_exemplar              <= 1'b0;
                            row                       <= 5'd0;
                            word                      <= 7'd0;
                            current_entry             <= queue_tail[1:0];
                            queue_tail                <= queue_tail + 3'd1;
                            queue_ebase[queue_tail[1:0]] <= target_ebase;
                            queue_sbase[queue_tail[1:0]] <= search_ptr_flat;
                            queue_pos[queue_tail[1:0]]   <= scale_pos;
                            queue_track[queue_tail[1:0]] <= target_track;
                            queue_flag[queue_tail[1:0]]  <= open_flag;
                            next_pos                  <= next_pos + 2'd1;
                            if (kind_error | track_error)
                                stream_error <= 1'b1;
                        end
                    end
                end

                // Beats of a map
                S_MAP: begin
                    if (grant) begin
                        request_done <= 1'b0;
                        next_addr    <= beat_addr + 8'd1;
                        if (row_start) begin
                            if (map_exemplar) begin
                                exemplar_ptr   <= (exemplar_ptr == 4'd9) ? 4'd0 : exemplar_ptr + 4'd1;
                                exemplar_alloc <= exemplar_alloc + 4'd1;
                            end else begin
                                search_ptr[bank]   <= (search_ptr[bank] == 2'd2) ? 2'd0 : search_ptr[bank] + 2'd1;
                                search_alloc[bank] <= search_alloc[bank] + 3'd1;
                            end
                        end
                        if (last_error) begin
                            stream_error <= 1'b1;
                            if (map_exemplar)
                                target_flag <= 1'b1;
                            else
                                queue_flag[current_entry] <= 1'b1;
                        end
                        if (last_beat) begin
                            // Without TLAST the beats up to the next TLAST are dropped
                            state <= head_last ? S_IDLE : S_DISCARD;
                            if (!map_exemplar) begin
                                pos_map   <= pos_map + 3'd1;
                                pos_beats <= 11'd0;
                            end
                        end else if (head_last) begin
                            // An early TLAST ends the map. The rest of the row
                            // counts as written and the remaining rows follow as
                            // phantom rows, so the rings keep in step.
                            state <= last_row ? S_IDLE : S_REST;
                            word  <= 7'd0;
                            row   <= row + 5'd1;
                            if (!map_exemplar) begin
                                if (last_row) begin
                                    pos_map   <= pos_map + 3'd1;
                                    pos_beats <= 11'd0;
                                end else begin
                                    pos_beats <= pos_beats + 11'd84 - {4'd0, word};
                                end
                            end
                        end else begin
                            if (!map_exemplar)
                                pos_beats <= pos_beats + 11'd1;
                            if (last_word) begin
                                word <= 7'd0;
                                row  <= row + 5'd1;
                            end else begin
                                word <= word + 7'd1;
                            end
                        end
                    end else if (head_valid && map_exemplar && slot_ok && !request_done) begin
                        // One held step frees the exemplar port for this beat
                        hold_request <= 1'b1;
                        request_done <= 1'b1;
                    end
                end

                // Phantom maps take a slot for every row and write nothing
                S_PHANTOM: begin
                    if (phantom_exemplar) begin
                        if (exemplar_free) begin
                            exemplar_ptr   <= (exemplar_ptr == 4'd9) ? 4'd0 : exemplar_ptr + 4'd1;
                            exemplar_alloc <= exemplar_alloc + 4'd1;
                            row            <= row + 5'd1;
                            if (row == 5'd5) begin
                                state    <= S_IDLE;
                                next_pos <= 2'd1;
                            end
                        end
                    end else if (!phantom_open) begin
                        if (queue_room) begin
                            phantom_open              <= 1'b1;
                            row                       <= 5'd0;
                            current_entry             <= queue_tail[1:0];
                            queue_tail                <= queue_tail + 3'd1;
                            queue_ebase[queue_tail[1:0]] <= target_ebase;
                            queue_sbase[queue_tail[1:0]] <= search_ptr_flat;
                            queue_pos[queue_tail[1:0]]   <= scale_pos;
                            queue_track[queue_tail[1:0]] <= target_track;
                            queue_flag[queue_tail[1:0]]  <= 1'b1;
                            stream_error              <= 1'b1;
                        end
                    end else if (phantom_ok) begin
                        search_ptr[phantom_bank]   <= (search_ptr[phantom_bank] == 2'd2) ? 2'd0 : search_ptr[phantom_bank] + 2'd1;
                        search_alloc[phantom_bank] <= search_alloc[phantom_bank] + 3'd1;
                        if (row == 5'd20) begin
                            phantom_open <= 1'b0;
                            row          <= 5'd0;
                            pos_map      <= pos_map + 3'd1;
                            pos_beats    <= 11'd0;
                            next_pos     <= next_pos + 2'd1;
                            if (next_pos == 2'd3)
                                state <= S_IDLE;
                        end else begin
                            row       <= row + 5'd1;
                            pos_beats <= pos_beats + 11'd84;
                        end
                    end
                end

                // Rows of a map cut short by TLAST
                S_REST: begin
                    if (rest_ok) begin
                        if (map_exemplar) begin
                            exemplar_ptr   <= (exemplar_ptr == 4'd9) ? 4'd0 : exemplar_ptr + 4'd1;
                            exemplar_alloc <= exemplar_alloc + 4'd1;
                        end else begin
                            search_ptr[bank]   <= (search_ptr[bank] == 2'd2) ? 2'd0 : search_ptr[bank] + 2'd1;
                            search_alloc[bank] <= search_alloc[bank] + 3'd1;
                        end
                        if (last_row) begin
                            state <= S_IDLE;
                            if (!map_exemplar) begin
                                pos_map   <= pos_map + 3'd1;
                                pos_beats <= 11'd0;
                            end
                        end else begin
                            row <= row + 5'd1;
                            if (!map_exemplar)
                                pos_beats <= pos_beats + 11'd84;
                        end
                    end
                end

                // Beats after a map that ended without TLAST, up to the next TLAST
                S_DISCARD: begin
                    if (head_valid && head_last)
                        state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end

            endcase
        end
    end

    // A loader that waits for a TLAST to drop beats up to it holds no work
    assign busy = ((state != S_IDLE) & (state != S_DISCARD)) | (|entry_valid);

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    // A search write never meets a feeder read, and an exemplar write never
    // meets an exemplar read.
    a_search_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) !(search_read1 && (|search_write)));
    a_exemplar_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) !(exemplar_read1 && exemplar_write));

    // A push never lands on an occupied entry.
    a_push_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) push |-> !entry_valid[write_ptr]);

    // TREADY is high exactly while an entry is free, one cycle after reset
    // excepted. The antecedent samples the reset copy as well, since the
    // disable term reads its current value, which a reset of one cycle has
    // already raised again at the edge that checks the reset cycle.
    a_ready_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        (rst_n && $past(rst_n)) |-> (s_ready == ~(entry_valid[0] & entry_valid[1])));

    // Allocation never runs past the ring.
    a_exemplar_ring: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) exemplar_in_use <= 4'd10);
`endif

endmodule
