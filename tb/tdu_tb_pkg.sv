// Testbench classes: random numbers, workgroup programs and port requests
package tdu_tb_pkg;
  import tdu_pkg::*;
  import tdu_ref_model_pkg::*;

  // xorshift generator, so a seed gives the same traffic in every simulator
  class tdu_tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) begin
        return 0;
      end
      return int'(next() % 64'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] data256();
      logic [255:0] d;
      for (int i = 0; i < 4; i++) begin
        d[64*i +: 64] = next();
      end
      return d;
    endfunction

    function logic [3:0] mask();
      logic [3:0] m;
      m = 4'(next());
      return (m == 4'b0000) ? 4'b0001 : m;
    endfunction
  endclass

  // one access of a workgroup
  class tdu_tb_step;
    logic [1:0]   kind;
    logic [7:0]   quad;
    bit           att;
    logic [3:0]   mask;
    bit           release_flag;
    logic [255:0] data;
    int           subpass;
    int           gate;
    int           delay;
    bit           wait_responses;
    int           measure;

    function new();
      mask = 4'hF;
      release_flag = 1'b0;
      data = '0;
      subpass = -1;
      gate = -1;
      delay = 0;
      wait_responses = 1'b0;
      measure = 1'b0;
    endfunction
  endclass

  class tdu_tb_program;
    tdu_tb_step steps [$];
    int done_gate;
    int done_delay;
    bit done_wait_responses;
    bit no_done;
    int done_link;
    bit launched;
    bit finished;
    int wg;

    function new();
      launched = 1'b0;
      finished = 1'b0;
      wg = -1;
      done_gate = -1;
      done_delay = 0;
      done_wait_responses = 1'b0;
      no_done = 1'b0;
      done_link = -1;
    endfunction

    function tdu_tb_step add(logic [1:0] kind, logic [7:0] quad, bit att, logic [3:0] mask,
                             bit release_flag, logic [255:0] data);
      tdu_tb_step s;
      s = new();
      s.kind = kind;
      s.quad = quad;
      s.att = att;
      s.mask = mask;
      s.release_flag = release_flag;
      s.data = data;
      steps.push_back(s);
      return s;
    endfunction

    // Gates the next step added (or the done when no step follows).
    function void gate_all(int gate);
      foreach (steps[i]) begin
        steps[i].gate = gate;
      end
    endfunction
  endclass

  // a launched workgroup running on the bench's shader core
  class tdu_tb_workgroup;
    int            wg;
    int            link;
    int            subpass;
    int            bin;
    int            id;
    tdu_tb_program plan;
    int            next_step;
    int            outstanding;
    longint        last_issue;
    longint        launch_cycle;
  endclass

  class tdu_tb_link_request;
    logic [1:0]      kind;
    logic [7:0]      quad;
    bit              att;
    logic [3:0]      mask;
    int              subpass;
    bit              release_flag;
    logic [7:0]      tag;
    int              wg;
    logic [255:0]    data;
    tdu_tb_workgroup owner;
    int              measure;
    int              id;
  endclass

  class tdu_tb_link_pending;
    tdu_tb_link_request request;
    tdu_ref_link_expect expected;
    longint             accept_cycle;
  endclass

  // response kept for tests that wait on a direct request
  class tdu_tb_link_result;
    logic [1:0]   kind;
    logic [3:0]   flags;
    bit           err;
    logic [255:0] data;
    longint       accept_cycle;
    longint       response_cycle;
  endclass

  class tdu_tb_raster_request;
    logic [1:0]   kind;
    logic [7:0]   quad;
    bit           att;
    logic [3:0]   mask;
    int           subpass;
    logic [7:0]   tag;
    logic [255:0] data;
    int           id;
    bit           measure;
  endclass

  class tdu_tb_raster_pending;
    tdu_tb_raster_request request;
    tdu_ref_raster_record record;
    bit                   err;
    int                   tile;
    longint               accept_cycle;
  endclass

  class tdu_tb_raster_result;
    bit     parked;
    bit     err;
    longint accept_cycle;
    longint response_cycle;
  endclass

  // Builds a workgroup that owns the quads and attachments of its bin with (2*index + att) % k == j,
  // reads and writes them in a walk that turns through the four slices, releases each on its last
  // access and releases every other quad and attachment of the bin on its own.
  function automatic tdu_tb_program build_walk(tdu_tb_random rng, int bin, int j, int k, int passes,
                                               int write_percent, int partial_percent, int slice_offset,
                                               int delay_percent);
    tdu_tb_program prog;
    int owned [4][$];
    int others [$];
    int per_slice;
    prog = new();
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) begin
        if (n % k == j) begin
          owned[s].push_back(n);
        end else begin
          others.push_back(s * 8 + n);
        end
      end
    end
    per_slice = owned[0].size();

    // standalone releases of the others, half before the walk
    for (int i = 0; i < others.size() / 2; i++) begin
      int s;
      int n;
      s = others[i] / 8;
      n = others[i] % 8;
      void'(prog.add(LREQ_RELEASE, bin_quad(bin, s, n / 2), n % 2, 4'hF, 1'b0, '0));
    end

    for (int p = 0; p < passes; p++) begin
      for (int t = 0; t < 4 * per_slice; t++) begin
        int s;
        int n;
        tdu_tb_step st;
        bit last;
        bit write;
        logic [3:0] mask;
        s = (3 * t + slice_offset) % 4;
        n = owned[s][t / 4];
        last = (p == passes - 1);
        write = rng.chance(write_percent);
        mask = rng.chance(partial_percent) ? rng.mask() : 4'hF;
        st = prog.add(write ? LREQ_WRITE : LREQ_READ, bin_quad(bin, s, n / 2), n % 2, mask, last, rng.data256());
        if (rng.chance(delay_percent)) begin
          st.delay = 1 + rng.below(6);
        end
      end
    end

    for (int i = others.size() / 2; i < others.size(); i++) begin
      int s;
      int n;
      s = others[i] / 8;
      n = others[i] % 8;
      void'(prog.add(LREQ_RELEASE, bin_quad(bin, s, n / 2), n % 2, 4'hF, 1'b0, '0));
    end
    return prog;
  endfunction

  // A workgroup that only releases its bin, each quad and attachment once.
  function automatic tdu_tb_program build_release_only(int bin, int slice_offset);
    tdu_tb_program prog;
    prog = new();
    for (int t = 0; t < 32; t++) begin
      int s;
      int n;
      s = (3 * t + slice_offset) % 4;
      n = t / 4;
      void'(prog.add(LREQ_RELEASE, bin_quad(bin, s, n / 2), n % 2, 4'hF, 1'b0, '0));
    end
    return prog;
  endfunction

endpackage
