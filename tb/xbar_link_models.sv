// Carvel-XBAR link partner models

package xbar_link_models_pkg;

  import xbar_ref_model_pkg::*;

  // Link partner timing
  localparam int HANDOUT_DELAY = 16;

  // Upstream partner: sends flits into a switch input
  class xbar_link_sender;
    int port;
    int credits [VC_COUNT];
    longint credits_received [VC_COUNT];
    longint flits_sent [VC_COUNT];
    logic [31:0] queue [VC_COUNT][$];
    longint release_cycle;
    int idle_percent;
    int last_vc;
    bit random_vc;
    bit garbage_in_reset;

    // Handout check state
    longint handout_first_cycle;

    function new(int port);
      this.port = port;
      idle_percent = 0;
      random_vc = 0;
      garbage_in_reset = 0;
      reset(0, 0);
    endfunction

    // Reset with the partner's own release cycle and the switch's first handout cycle
    function void reset(longint release_cycle, longint handout_first_cycle);
      this.release_cycle = release_cycle;
      this.handout_first_cycle = handout_first_cycle;
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        credits[vc] = 0;
        credits_received[vc] = 0;
        flits_sent[vc] = 0;
        queue[vc].delete();
      end
      last_vc = VC_COUNT - 1;
    endfunction

    function void push_flits(int vc, logic [31:0] flits[$]);
      foreach (flits[index])
        queue[vc].push_back(flits[index]);
    endfunction

    function int queued();
      int total = 0;
      for (int vc = 0; vc < VC_COUNT; vc++)
        total = total + queue[vc].size();
      return total;
    endfunction

    function longint total_sent();
      longint total = 0;
      for (int vc = 0; vc < VC_COUNT; vc++)
        total = total + flits_sent[vc];
      return total;
    endfunction

    function bit any_sent();
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (flits_sent[vc] != 0)
          return 1;
      end
      return 0;
    endfunction

    function bit credits_full();
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (credits[vc] != VC_DEPTH)
          return 0;
      end
      return 1;
    endfunction

    // Pick the flit for this cycle, using credits that arrived in earlier cycles
    function bit choose(longint cycle, int random_value, output int vc, output logic [31:0] flit);
      int candidate;
      vc = 0;
      flit = '0;
      if (cycle < release_cycle)
        return 0;
      if (idle_percent != 0 && (random_value % 100) < idle_percent)
        return 0;
      for (int step = 1; step <= VC_COUNT; step++) begin
        if (random_vc)
          candidate = (last_vc + step + (random_value / 100)) % VC_COUNT;
        else
          candidate = (last_vc + step) % VC_COUNT;
        if (queue[candidate].size() != 0 && credits[candidate] > 0) begin
          vc = candidate;
          flit = queue[candidate].pop_front();
          credits[candidate] = credits[candidate] - 1;
          flits_sent[candidate] = flits_sent[candidate] + 1;
          last_vc = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // Take the credit wire of this cycle, after this cycle's flit on sent_vc (-1 for none)
    function string take_credit(longint cycle, logic credit, logic [1:0] credit_vc, int sent_vc);
      int vc = int'(credit_vc);
      int index;
      longint sent_before;

      // Check the handout while no flit had been sent since reset
      sent_before = 0;
      for (int lane = 0; lane < VC_COUNT; lane++)
        sent_before = sent_before + flits_sent[lane];
      if (sent_vc >= 0)
        sent_before = sent_before - 1;
      if (sent_before == 0) begin
        index = int'(cycle - handout_first_cycle);
        if (index < 0 && credit === 1'b1)
          return $sformatf("input %0d credit in cycle %0d, %0d cycles before the handout may start",
                           port, cycle, -index);
        if (index >= 0 && index < VC_COUNT * VC_DEPTH && credit !== 1'b1)
          return $sformatf("input %0d sent no credit in cycle %0d, %0d cycles into its handout", port, cycle, index);
        if (index >= VC_COUNT * VC_DEPTH && credit === 1'b1)
          return $sformatf("input %0d sent a credit on VC %0d after its handout with no flit received", port, vc);
      end
      if (credit !== 1'b1)
        return "";

      // Count the credit
      if (cycle < release_cycle)
        return $sformatf("input %0d sent a credit on VC %0d in cycle %0d while its link partner was in reset",
                         port, vc, cycle);
      credits[vc] = credits[vc] + 1;
      credits_received[vc] = credits_received[vc] + 1;
      sent_before = flits_sent[vc];
      if (sent_vc == vc)
        sent_before = sent_before - 1;
      if (credits_received[vc] > VC_DEPTH + sent_before)
        return $sformatf("input %0d returned more credits on VC %0d than its depth and the flits sent (%0d > %0d + %0d)",
                         port, vc, credits_received[vc], VC_DEPTH, sent_before);
      return "";
    endfunction
  endclass

  // Downstream partner: takes flits from a switch output and returns credits
  class xbar_link_receiver;
    int port;
    int switch_credits [VC_COUNT];
    int pending [VC_COUNT];
    int handout [VC_COUNT];
    longint flits_received [VC_COUNT];
    longint release_cycle;
    int last_credit_vc;
    bit handout_given;
    logic [VC_COUNT-1:0] stall;
    int return_delay_max;
    longint return_due [VC_COUNT][$];

    function new(int port);
      this.port = port;
      for (int vc = 0; vc < VC_COUNT; vc++)
        handout[vc] = VC_DEPTH;
      stall = '0;
      return_delay_max = 0;
      reset(0);
    endfunction

    function void reset(longint release_cycle);
      this.release_cycle = release_cycle;
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        switch_credits[vc] = 0;
        pending[vc] = 0;
        flits_received[vc] = 0;
        return_due[vc].delete();
      end
      handout_given = 0;
      last_credit_vc = VC_COUNT - 1;
    endfunction

    // Take the output flit of this cycle; returns an error text or ""
    function string take_flit(longint cycle, int vc, int random_value);
      if (cycle < release_cycle)
        return $sformatf("output %0d sent a flit in cycle %0d while its link partner was in reset", port, cycle);
      if (switch_credits[vc] <= 0)
        return $sformatf("output %0d sent a flit on VC %0d with no credit", port, vc);
      switch_credits[vc] = switch_credits[vc] - 1;
      flits_received[vc] = flits_received[vc] + 1;

      // Queue the credit return
      if (return_delay_max == 0)
        return_due[vc].push_back(cycle + 1);
      else
        return_due[vc].push_back(cycle + 1 + (random_value % (return_delay_max + 1)));
      return "";
    endfunction

    // Pick the credit for this cycle
    function bit choose_credit(longint cycle, output int vc);
      vc = 0;
      if (cycle < release_cycle)
        return 0;

      // Start the handout
      if (!handout_given && cycle >= release_cycle + HANDOUT_DELAY) begin
        for (int index = 0; index < VC_COUNT; index++)
          pending[index] = pending[index] + handout[index];
        handout_given = 1;
      end

      // Move due returns into the pending counts
      for (int index = 0; index < VC_COUNT; index++) begin
        while (!stall[index] && return_due[index].size() != 0 && return_due[index][0] <= cycle) begin
          void'(return_due[index].pop_front());
          pending[index]++;
        end
      end
      // Send one waiting credit, taking the VCs in turn so that none starves
      for (int step = 1; step <= VC_COUNT; step++) begin
        int index = (last_credit_vc + step) % VC_COUNT;
        if (pending[index] != 0) begin
          pending[index] = pending[index] - 1;
          switch_credits[index] = switch_credits[index] + 1;
          last_credit_vc = index;
          vc = index;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit returns_idle();
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (pending[vc] != 0 || return_due[vc].size() != 0)
          return 0;
      end
      return handout_given;
    endfunction

    function longint total_received();
      longint total = 0;
      for (int vc = 0; vc < VC_COUNT; vc++)
        total = total + flits_received[vc];
      return total;
    endfunction
  endclass

endpackage
