// Engine models for the top-level testbench

package acd_tb_pkg;

  import acd_pkg::*;
  import acd_model_pkg::*;

  class emit_entry;
    chain_job job;
    int hop;
    int next;

    function new(chain_job job, int hop);
      this.job = job;
      this.hop = hop;
      next = 0;
    endfunction
  endclass

  // An engine takes its jobs one at a time and emits them in posting order,
  // counting the jobs it starts as a first engine together with those it
  // takes from its input. A job from the input is passed through as it
  // arrives, so the input side never waits for the output side.
  class engine_model;
    int index;
    prng random;
    emit_entry queue [$];
    int valid_percent;
    int ready_percent;
    bit ready_low;
    int stall_period;
    int stall_phase;
    int jobs_emitted;
    longint beats_in;
    longint beats_out;

    function new(int index, longint seed);
      this.index = index;
      random = new(seed * 64 + index + 1);
      valid_percent = 100;
      ready_percent = 100;
      ready_low = 0;
      stall_period = 0;
      stall_phase = 0;
      reset();
    endfunction

    function void reset();
      queue.delete();
      jobs_emitted = 0;
    endfunction

    function void add(chain_job job, int hop);
      emit_entry entry;
      entry = new(job, hop);
      queue.push_back(entry);
    endfunction

    function bit has_work();
      return queue.size() != 0;
    endfunction

    function bit available(longint cycle);
      emit_entry head;
      chain_job job;
      if (queue.size() == 0) begin
        return 0;
      end
      head = queue[0];
      job = head.job;
      if (head.hop == 0) begin
        if (job.hold) begin
          return 0;
        end
        if (job.accepted) begin
          return cycle >= job.accept_cycle + job.start_delay;
        end
        return job.preloaded;
      end
      return job.received[head.hop - 1] > head.next;
    endfunction

    function beat_t current_beat();
      emit_entry head;
      head = queue[0];
      return head.job.emitted_beat(head.hop, head.next);
    endfunction

    function emit_entry head();
      return queue.size() == 0 ? null : queue[0];
    endfunction

    function void taken(longint cycle);
      emit_entry head;
      head = queue[0];
      if (head.next == 0) begin
        head.job.emit_start_cycle[head.hop] = cycle;
      end
      head.next++;
      beats_in++;
      if (head.next == head.job.emit_length[head.hop]) begin
        head.job.emit_end_cycle[head.hop] = cycle;
        void'(queue.pop_front());
        jobs_emitted++;
      end
    endfunction

    function bit ready(longint cycle);
      if (ready_low) begin
        return 0;
      end
      if (stall_period > 0 && (cycle + stall_phase) % stall_period == 0) begin
        return 0;
      end
      if (ready_percent >= 100) begin
        return 1;
      end
      return random.percent(ready_percent);
    endfunction

    function bit offer_now();
      if (valid_percent >= 100) begin
        return 1;
      end
      return random.percent(valid_percent);
    endfunction
  endclass

endpackage
