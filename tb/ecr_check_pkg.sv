// Checks of the egress words against the model's runs, and of SRAM port and clock gate activity
package ecr_check_pkg;

  import ecr_model_pkg::*;

  class pattern_check;
    string     errors [$];
    int        missing_records;
    int        missing_runs;
    int        run_words;
    int        spilled_words;
    int        drain_rows [$];
    bit [63:0] spilled [$];

    function void error(string text);
      if (errors.size() < 8)
        errors.push_back(text);
    endfunction

    // The whole pattern is one sweep when no bucket can fill, so the order is exact
    function bit order_is_exact(run_t expected [$]);
      int count [int];
      foreach (expected[i]) begin
        count[word_row(expected[i].word)]++;
        if (count[word_row(expected[i].word)] >= SLOTS)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function void check(run_t expected [$], bit [63:0] observed [$]);
      bit [63:0] body [$];
      bit [63:0] marker;

      errors.delete();
      drain_rows.delete();
      spilled.delete();
      missing_records = 0;
      missing_runs = 0;
      spilled_words = 0;

      if (observed.size() == 0 || !word_is_marker(observed[observed.size() - 1])) begin
        error("pattern does not end with a marker word");
        body = observed;
      end else begin
        for (int i = 0; i + 1 < observed.size(); i++)
          body.push_back(observed[i]);
        marker = observed[observed.size() - 1];
        if (marker != make_marker_word(body.size()))
          error($sformatf("marker %h, expected count %0d", marker, body.size()));
        if (body.size() != expected.size())
          error($sformatf("%0d run words, model has %0d", body.size(), expected.size()));
      end
      run_words = body.size();

      foreach (body[i]) begin
        if (word_is_marker(body[i]))
          error($sformatf("word %0d: marker bit set in a run word %h", i, body[i]));
        if (word_spilled(body[i])) begin
          spilled_words++;
          spilled.push_back(body[i]);
        end
      end

      check_contents(expected, body);
      check_spill_order(expected, body);
      check_rows(expected, body);
      check_blocks(body);

      if (order_is_exact(expected))
        check_exact(expected, body);
    endfunction

    // No word lost, duplicated or invented
    function void check_contents(run_t expected [$], bit [63:0] body [$]);
      int        remaining [bit [63:0]];
      int        records [bit [63:0]];
      bit [63:0] plain;

      foreach (expected[i]) begin
        remaining[expected[i].word]++;
        records[expected[i].word] = expected[i].records;
      end
      foreach (body[i]) begin
        plain = {1'b0, body[i][62:0]};
        if (remaining.exists(plain) && remaining[plain] > 0)
          remaining[plain]--;
        else
          error($sformatf("word %0d %h is not a run of the model (or a duplicate)", i, body[i]));
      end
      foreach (remaining[word])
        if (remaining[word] > 0) begin
          missing_runs += remaining[word];
          missing_records += remaining[word] * records[word];
          error($sformatf("run %h of the model never came out", word));
        end
    endfunction

    // The spill queue is first in, first out
    function void check_spill_order(run_t expected [$], bit [63:0] body [$]);
      int position;
      position = 0;
      foreach (body[i]) begin
        if (!word_spilled(body[i]))
          continue;
        while (position < expected.size() && expected[position].word != {1'b0, body[i][62:0]})
          position++;
        if (position == expected.size()) begin
          error($sformatf("spilled word %0d %h out of order", i, body[i]));
          return;
        end
        position++;
      end
    endfunction

    // Per row, stored runs keep slot order and a run spills only while its bucket is full
    function void check_rows(run_t expected [$], bit [63:0] body [$]);
      bit [63:0] expected_row [int][$];
      bit [63:0] stored_row [int][$];
      bit [63:0] spilled_row [int][$];
      int        stored_next;
      int        spilled_next;
      int        stored;
      bit [63:0] word;
      bit        spill_allowed;

      foreach (expected[i])
        expected_row[word_row(expected[i].word)].push_back(expected[i].word);
      foreach (body[i]) begin
        if (word_spilled(body[i]))
          spilled_row[word_row(body[i])].push_back({1'b0, body[i][62:0]});
        else
          stored_row[word_row(body[i])].push_back(body[i]);
      end

      foreach (expected_row[row]) begin
        stored_next = 0;
        spilled_next = 0;
        stored = 0;
        foreach (expected_row[row][k]) begin
          word = expected_row[row][k];
          spill_allowed = stored > 0 && stored % SLOTS == 0;
          if (spill_allowed && spilled_row.exists(row) && spilled_next < spilled_row[row].size() &&
              spilled_row[row][spilled_next] == word) begin
            spilled_next++;
          end else if (stored_row.exists(row) && stored_next < stored_row[row].size() &&
                       stored_row[row][stored_next] == word) begin
            stored_next++;
            stored++;
          end else if (spilled_row.exists(row) && spilled_next < spilled_row[row].size() &&
                       spilled_row[row][spilled_next] == word) begin
            error($sformatf("row %0d: run %h spilled while its bucket held %0d runs", row, word, stored % SLOTS));
            spilled_next++;
          end else begin
            error($sformatf("row %0d: run %h out of slot order", row, word));
            return;
          end
        end
      end
    endfunction

    // Bucket words leave in groups that start at slot 0. Drained groups hold
    // whole buckets and the final sweep goes in ascending row order.
    function void check_blocks(bit [63:0] body [$]);
      int group_row [$];
      int group_length [$];
      int emitted [int];
      int row;
      int tail;

      foreach (body[i]) begin
        if (word_spilled(body[i]))
          continue;
        row = word_row(body[i]);
        if (group_row.size() > 0 && group_row[group_row.size() - 1] == row) begin
          group_length[group_length.size() - 1]++;
        end else begin
          if (emitted.exists(row) && emitted[row] % SLOTS != 0)
            error($sformatf("row %0d: a bucket left in two pieces", row));
          group_row.push_back(row);
          group_length.push_back(1);
        end
        emitted[row]++;
      end

      // The sweep is the longest ascending tail; its first group may follow a drain of the same row
      tail = group_row.size() > 0 ? group_row.size() - 1 : 0;
      while (tail > 0 && group_row[tail - 1] < group_row[tail] && group_length[tail] <= SLOTS)
        tail--;
      for (int g = 0; g < tail; g++) begin
        if (group_length[g] % SLOTS != 0)
          error($sformatf("row %0d: %0d words outside the sweep, not whole buckets", group_row[g], group_length[g]));
        for (int k = 0; k < group_length[g] / SLOTS; k++)
          drain_rows.push_back(group_row[g]);
      end
      for (int g = tail + 1; g < group_row.size(); g++)
        if (group_length[g] > SLOTS)
          error($sformatf("row %0d: %0d words in one sweep bucket", group_row[g], group_length[g]));
    endfunction

    function void check_exact(run_t expected [$], bit [63:0] body [$]);
      bit [63:0] predicted [$];
      predict_egress(expected, 1'b0, predicted);
      void'(predicted.pop_back());
      for (int i = 0; i < predicted.size() && i < body.size(); i++)
        if (predicted[i] != body[i]) begin
          error($sformatf("sweep word %0d is %h, expected %h", i, body[i], predicted[i]));
          return;
        end
    endfunction
  endclass

  // SRAM port activity
  // A build that binds ecr_sram_port_monitor into the macros fills this table from their pins. The
  // design's own bench binds nothing, because it also runs on the flat netlists, so the table stays empty.
  localparam int SRAM_PORTS = 12;
  localparam int MARCH_READS = 5;
  localparam int MARCH_WRITES = 5;

  class sram_port;
    string name;
    int    depth;
    int    clock_edges;
    int    functional_accesses;
    int    margin_accesses;
    int    bist_reads [];
    int    bist_writes [];

    function new(string name, int depth);
      this.name = name;
      this.depth = depth;
      bist_reads = new[depth];
      bist_writes = new[depth];
      clear();
    endfunction

    function void clear();
      clock_edges = 0;
      functional_accesses = 0;
      margin_accesses = 0;
      foreach (bist_reads[address]) begin
        bist_reads[address] = 0;
        bist_writes[address] = 0;
      end
    endfunction

    function int total(ref int counts []);
      total = 0;
      foreach (counts[address])
        total += counts[address];
    endfunction

    // March C- reads every address five times and writes it five times
    function void check_march(ref string errors [$]);
      int reads;
      int writes;
      reads = total(bist_reads);
      writes = total(bist_writes);
      if (reads != MARCH_READS * depth || writes != MARCH_WRITES * depth) begin
        errors.push_back($sformatf("%s: %0d reads and %0d writes in March C-, expected %0d and %0d for %0d addresses",
                                   name, reads, writes, MARCH_READS * depth, MARCH_WRITES * depth, depth));
      end else begin
        foreach (bist_reads[address])
          if (bist_reads[address] != MARCH_READS || bist_writes[address] != MARCH_WRITES) begin
            errors.push_back($sformatf("%s: address %0d read %0d and written %0d times in March C-", name, address,
                                       bist_reads[address], bist_writes[address]));
            break;
          end
      end
      if (functional_accesses != 0)
        errors.push_back($sformatf("%s: %0d functional accesses in MBIST mode", name, functional_accesses));
      if (margin_accesses != 0)
        errors.push_back($sformatf("%s: %0d functional accesses within two cycles of a BIST_EN change", name,
                                   margin_accesses));
    endfunction

    // With ingress quiet nothing reaches the port, and a bank's pair gate keeps its clock still
    function void check_idle(ref string errors [$]);
      if (functional_accesses != 0 || total(bist_reads) + total(bist_writes) != 0)
        errors.push_back($sformatf("%s: %0d functional and %0d BIST accesses while idle", name, functional_accesses,
                                   total(bist_reads) + total(bist_writes)));
      if (name.substr(0, 3) == "bank" && clock_edges != 0)
        errors.push_back($sformatf("%s: %0d clock edges while idle", name, clock_edges));
    endfunction
  endclass

  sram_port sram_ports [string];

  // Port names as the MBIST register numbers them, taken from the macro's instance path
  function automatic string sram_port_name(string path, string port);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank")
        return {"bank ", path.substr(i + 6, i + 6)};
      if (path.substr(i, i + 5) == "u_fifo")
        return {"FIFO port ", port};
      if (path.substr(i, i + 5) == "u_dir.")
        return {"directory port ", port};
    end
    return {path, " port ", port};
  endfunction

  function automatic void clear_sram_ports();
    foreach (sram_ports[name])
      sram_ports[name].clear();
  endfunction

  // Clock gate activity
  // The same build binds ecr_clock_gate_monitor into every sg13g2_slgcp_1, which counts the gate's output
  // pulses here under its RTL instance path below the chip, such as u_core.u_sorter.u_gate_dir_north.
  class clock_gate;
    string name;
    int    pulses;

    function new(string name);
      this.name = name;
      pulses = 0;
    endfunction
  endclass

  clock_gate clock_gates [string];

  // A flat netlist escapes its instance names, so backslashes and spaces are dropped first
  function automatic string clock_gate_name(string path);
    string plain;
    int    first;
    int    last;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    first = 0;
    last = plain.len() - 1;
    for (int i = 0; i + 3 < plain.len(); i++)
      if (plain.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    for (int i = first; i + 6 < plain.len(); i++)
      if (plain.substr(i, i + 6) == ".u_cell") begin
        last = i - 1;
        break;
      end
    return plain.substr(first, last);
  endfunction

  function automatic void clear_clock_gates();
    foreach (clock_gates[name])
      clock_gates[name].pulses = 0;
  endfunction

endpackage
