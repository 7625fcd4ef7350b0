// Crossbar input of one link. A request is written straight into the queue of
// its target slice, so a request to a free slice never waits behind one to a
// busy slice. A request whose queue is full waits in the skid register, and the
// link stays closed until it has moved on. A done closes the link until every
// earlier access of the link has been answered, and then goes to the dispatcher.
// Queue entries are {kind, word, att, mask, subpass, release, tag, data}.
module tdu_xbar_in
  import tdu_pkg::*;
#(
  parameter int DEPTH   = 2,
  parameter int QUEUE_ENTRY_W = 2 + WORD_W + 1 + PIXELS + SUBPASS_W + 1 + TAG_W + DATA_W
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       port_open,

  // carrying slice's feedthrough
  input  logic                       ft_valid,
  output logic                       ft_ready,
  input  logic [1:0]                 ft_kind,
  input  logic [QUAD_W-1:0]          ft_quad,
  input  logic                       ft_att,
  input  logic [PIXELS-1:0]          ft_mask,
  input  logic [SUBPASS_W-1:0]       ft_subpass,
  input  logic                       ft_release,
  input  logic [TAG_W-1:0]           ft_tag,
  input  logic [WG_W-1:0]            ft_wg,
  input  logic [DATA_W-1:0]          ft_data,

  // queue heads by target slice
  output logic [3:0]                 queue_valid,
  input  logic [3:0]                 queue_pop,
  output logic [3:0][QUEUE_ENTRY_W-1:0] queue_head,

  // done to the dispatcher
  output logic                       done_valid,
  input  logic                       done_ready,
  output logic [WG_W-1:0]            done_wg,

  // a response of this link was taken by its output
  input  logic                       rsp_return
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int QUEUE_COUNT_W = $clog2(DEPTH + 1);
  localparam int OUTSTANDING_W = 8;

  // incoming beat
  logic               take;
  logic               beat_done;
  logic [1:0]         beat_target;
  logic [QUEUE_ENTRY_W-1:0] beat_entry;

  assign take        = ft_valid && ft_ready;
  assign beat_done   = (ft_kind == LREQ_DONE);
  assign beat_target = {ft_quad[4], ft_quad[0]};
  assign beat_entry  = {ft_kind, ft_quad[7:5], ft_quad[3:1], ft_att, ft_mask, ft_subpass, ft_release, ft_tag, ft_data};

  // skid register for a beat whose queue is full
  logic               spare_valid;
  logic [1:0]         spare_target;
  logic [QUEUE_ENTRY_W-1:0] spare_entry;
  logic               spare_load;
  logic               spare_next;

  // queue write, from the skid register while it is full
  logic [3:0]         room;
  logic               write_request;
  logic [1:0]         write_target;
  logic [QUEUE_ENTRY_W-1:0] write_entry;
  logic               write_queue;
  logic [3:0]         push;

  assign write_request = spare_valid || (take && !beat_done);
  assign write_target  = spare_valid ? spare_target : beat_target;
  assign write_entry   = spare_valid ? spare_entry : beat_entry;
  assign write_queue   = write_request && room[write_target];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      push[t] = write_queue && (write_target == 2'(t));
    end
  end

  assign spare_load = take && !beat_done && !room[beat_target];
  assign spare_next = spare_valid ? !write_queue : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_target <= beat_target;
    end
  end

  tdu_data_reg #(
    .WIDTH (QUEUE_ENTRY_W)
  ) u_spare (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (spare_load),
    .d       (beat_entry),
    .q       (spare_entry)
  );

  // queues by target slice
  for (genvar t = 0; t < 4; t++) begin : g_queue
    logic [PTR_W-1:0]   write_ptr;
    logic [PTR_W-1:0]   read_ptr;
    logic [QUEUE_COUNT_W-1:0] count;
    logic [QUEUE_ENTRY_W-1:0] entry [DEPTH];

    assign room[t]        = (count != QUEUE_COUNT_W'(DEPTH)) || queue_pop[t];
    assign queue_valid[t] = (count != '0);
    assign queue_head[t]  = entry[read_ptr];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (push[t]) begin
          write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (queue_pop[t]) begin
          read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
        count <= count + QUEUE_COUNT_W'(push[t]) - QUEUE_COUNT_W'(queue_pop[t]);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      tdu_data_reg #(
        .WIDTH (QUEUE_ENTRY_W)
      ) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (push[t] && (write_ptr == PTR_W'(i))),
        .d       (write_entry),
        .q       (entry[i])
      );
    end
  end

  // Accesses still waiting for their response. The return is counted one
  // cycle late, which only delays a waiting done.
  logic [OUTSTANDING_W-1:0] outstanding;
  logic                     returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      returned    <= 1'b0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(take && !beat_done) - OUTSTANDING_W'(returned);
      returned    <= rsp_return;
    end
  end

  // done
  logic done_pending;
  logic done_next;

  assign done_valid = done_pending && (outstanding == '0);
  assign done_next  = done_pending ? !(done_valid && done_ready) : (take && beat_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take && beat_done) begin
      done_wg <= ft_wg;
    end
  end

  // link ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_ready <= 1'b0;
    end else begin
      ft_ready <= port_open && !spare_next && !done_next;
    end
  end

endmodule
