// Reference model of the ECR data path, written from the specification
package ecr_model_pkg;

  localparam int FIFO_RECORDS = 128;
  localparam int ROWS = 512;
  localparam int SLOTS = 8;
  localparam int MAX_RUN_LENGTH = 64;
  localparam int DEFAULT_MERGE_ENTRIES = 24;
  localparam int ADDRESS_BITS = 24;

  // Register map
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_DROPPED = 7'h03;
  localparam bit [6:0] REG_HALF_DROPPED = 7'h04;
  localparam bit [6:0] REG_SPILLED = 7'h05;
  localparam bit [6:0] REG_PATTERNS = 7'h06;
  localparam bit [6:0] REG_DESC_SEL0 = 7'h08;
  localparam bit [6:0] REG_DESC_XOR = 7'h0C;
  localparam bit [6:0] REG_MBIST = 7'h0D;
  localparam bit [31:0] CHIP_ID = 32'hEC5C_0100;

  localparam bit [31:0] CTRL_CORE_RESET = 32'h1;
  localparam bit [31:0] CTRL_INGRESS_RESET = 32'h2;
  localparam bit [31:0] CTRL_IRQ_CLEAR = 32'h4;

  localparam int SPI_COMMAND_EDGES = 8;
  localparam int SPI_FRAME_EDGES = 40;

  typedef struct {
    bit [23:0] address;
    bit [31:0] mask;
    bit        last;
  } record_t;

  // A run word and the number of ingress records merged into it
  typedef struct {
    bit [63:0] word;
    int        records;
  } run_t;

  class pattern_t;
    run_t runs[$];
    int   records;
  endclass

  // Word fields

  function automatic bit [63:0] make_run_word(bit [23:0] start, int length, bit [31:0] mask);
    bit [5:0] length_field;
    length_field = 6'(length - 1);
    return {2'b00, length_field, start, mask};
  endfunction

  function automatic bit [63:0] make_marker_word(int unsigned count);
    return {2'b01, 30'd0, count};
  endfunction

  function automatic int word_row(bit [63:0] word);
    return int'(word[55:47]);
  endfunction

  function automatic bit word_spilled(bit [63:0] word);
    return word[63];
  endfunction

  function automatic bit word_is_marker(bit [63:0] word);
    return word[62];
  endfunction

  function automatic bit [23:0] make_address(int row, int column);
    return {9'(row), 15'(column)};
  endfunction

  // Egress sends beat 0 from bits 63:48
  function automatic bit [15:0] egress_beat(bit [63:0] word, int index);
    return word[63 - 16 * index -: 16];
  endfunction

  function automatic bit [31:0] ingress_beat(record_t record, int index);
    if (index == 0)
      return {7'd0, record.last, record.address};
    return record.mask;
  endfunction

  // Registers after rst_n
  function automatic bit [31:0] register_reset_value(bit [6:0] address);
    case (address)
      REG_ID:               return CHIP_ID;
      REG_DESC_SEL0:        return 32'h0A41_8820;
      REG_DESC_SEL0 + 7'd1: return 32'h16A4_A0E6;
      REG_DESC_SEL0 + 7'd2: return 32'h2307_B9AC;
      REG_DESC_SEL0 + 7'd3: return 32'h2F6A_D272;
      default:              return 32'h0;
    endcase
  endfunction

  // CTRL[2] clears the drop flag and reads 0, so it is not a stored bit
  function automatic bit [31:0] register_write_mask(bit [6:0] address);
    case (address)
      REG_CTRL:     return 32'h0000_0003;
      REG_DESC_XOR: return 32'h00FF_FFFF;
      REG_DESC_SEL0, REG_DESC_SEL0 + 7'd1, REG_DESC_SEL0 + 7'd2, REG_DESC_SEL0 + 7'd3:
                    return 32'h3FFF_FFFF;
      default:      return 32'h0;
    endcase
  endfunction

  // SPI slave, one call per rising edge of spi_sclk. In scan mode spi_cs_n never starts a frame, so
  // only rst_n clears the bit count, and every bit taken in is 0 whatever spi_mosi does. Read-only
  // registers keep their reset values here, which holds only while the chip has done nothing since rst_n.
  class spi_model;
    bit        scan_mode;
    bit [31:0] registers [128];
    int        edges;
    bit [7:0]  command;
    bit [31:0] data_in;
    bit [31:0] read_shift;

    function new(bit scan_mode = 1'b0);
      this.scan_mode = scan_mode;
      chip_reset();
    endfunction

    function void chip_reset();
      foreach (registers[address])
        registers[address] = register_reset_value(7'(address));
      frame_start();
    endfunction

    // The fall of spi_cs_n
    function void frame_start();
      edges = 0;
      command = '0;
      data_in = '0;
      read_shift = '0;
    endfunction

    function void rising_edge(bit mosi);
      bit        taken;
      bit [6:0]  address;
      bit [31:0] mask;

      // Edges after the 40th are ignored until the next frame
      if (edges == SPI_FRAME_EDGES)
        return;
      taken = scan_mode ? 1'b0 : mosi;
      edges++;
      if (edges <= SPI_COMMAND_EDGES)
        command = {command[6:0], taken};
      else
        data_in = {data_in[30:0], taken};

      address = command[6:0];
      if (edges == SPI_COMMAND_EDGES)
        read_shift = registers[address];
      else if (edges > SPI_COMMAND_EDGES)
        read_shift = read_shift << 1;

      if (edges == SPI_FRAME_EDGES && command[7]) begin
        mask = register_write_mask(address);
        registers[address] = (registers[address] & ~mask) | (data_in & mask);
      end
    endfunction

    // A whole frame, returning the data bits as the host samples them on edges 9 to 40
    function bit [31:0] frame(bit write, bit [6:0] address, bit [31:0] data);
      bit [39:0] frame_bits;
      bit [31:0] sampled;
      frame_bits = {write, address, data};
      sampled = '0;
      frame_start();
      for (int edge_number = 1; edge_number <= SPI_FRAME_EDGES; edge_number++) begin
        if (edge_number > SPI_COMMAND_EDGES)
          sampled[SPI_FRAME_EDGES - edge_number] = miso();
        rising_edge(frame_bits[SPI_FRAME_EDGES - edge_number]);
      end
      return sampled;
    endfunction

    // A read drives bit 31 after the 8th edge and bit 0 after the 39th
    function bit miso_defined();
      return !command[7] && edges >= SPI_COMMAND_EDGES && edges < SPI_FRAME_EDGES;
    endfunction

    function bit miso();
      return read_shift[31];
    endfunction
  endclass

  // Small deterministic generator, so that gate-level reseeding of $urandom
  // leaves the stimulus unchanged
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit [31:0] nonzero_mask();
      bit [31:0] value;
      do
        value = next();
      while (value == 0);
      return value;
    endfunction
  endclass

  // Ingress FIFO acceptance. One slot is kept for an end-of-pattern record.
  class fifo_model;
    int occupancy;

    function bit offer(bit last);
      int free_slots;
      free_slots = FIFO_RECORDS - occupancy;
      if (free_slots >= 2 || (free_slots == 1 && last)) begin
        occupancy++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void take();
      if (occupancy > 0)
        occupancy--;
    endfunction
  endclass

  // Merge window, descrambler and compressor with sequential semantics
  class front_model;
    int        merge_entries;
    bit [4:0]  select [ADDRESS_BITS];
    bit [23:0] xor_word;

    bit [23:0] window_address [$];
    bit [31:0] window_mask [$];
    int        window_records [$];

    bit        run_open;
    bit [23:0] run_start;
    int        run_length;
    bit [31:0] run_mask;
    int        run_records;

    pattern_t  building;
    pattern_t  finished [$];

    function new(int merge_entries = DEFAULT_MERGE_ENTRIES);
      this.merge_entries = merge_entries;
      set_identity();
      clear();
    endfunction

    function void set_identity();
      for (int i = 0; i < ADDRESS_BITS; i++)
        select[i] = 5'(i);
      xor_word = '0;
    endfunction

    function void copy_config(front_model source);
      merge_entries = source.merge_entries;
      select = source.select;
      xor_word = source.xor_word;
    endfunction

    // Core reset: window, open run and the pattern being built are lost
    function void clear();
      window_address.delete();
      window_mask.delete();
      window_records.delete();
      run_open = 1'b0;
      building = new();
      finished.delete();
    endfunction

    function bit [23:0] descramble(bit [23:0] logical);
      bit [23:0] physical;
      for (int i = 0; i < ADDRESS_BITS; i++)
        physical[i] = (select[i] < ADDRESS_BITS ? logical[select[i]] : 1'b0) ^ xor_word[i];
      return physical;
    endfunction

    function void close_run();
      run_t run;
      if (!run_open)
        return;
      run.word = make_run_word(run_start, run_length, run_mask);
      run.records = run_records;
      building.runs.push_back(run);
      run_open = 1'b0;
    endfunction

    function void compress(bit [23:0] physical, bit [31:0] mask, int records);
      bit [23:0] next_address;
      next_address = run_start + 24'(run_length);
      if (run_open && physical == next_address && physical[23:15] == run_start[23:15] &&
          mask == run_mask && run_length < MAX_RUN_LENGTH) begin
        run_length++;
        run_records += records;
        return;
      end
      close_run();
      run_open = 1'b1;
      run_start = physical;
      run_length = 1;
      run_mask = mask;
      run_records = records;
    endfunction

    function void evict_oldest();
      bit [23:0] address;
      bit [31:0] mask;
      int        records;
      address = window_address.pop_front();
      mask = window_mask.pop_front();
      records = window_records.pop_front();
      compress(descramble(address), mask, records);
    endfunction

    // Returns 1 when the record ends a pattern
    function bit push(record_t record);
      int hit;
      building.records++;

      // A zero mask carries no fail and never takes an entry
      if (record.mask != 0) begin
        hit = -1;
        foreach (window_address[i])
          if (window_address[i] == record.address)
            hit = i;
        if (hit >= 0) begin
          window_mask[hit] |= record.mask;
          window_records[hit]++;
        end else begin
          if (window_address.size() >= merge_entries)
            evict_oldest();
          window_address.push_back(record.address);
          window_mask.push_back(record.mask);
          window_records.push_back(1);
        end
      end

      if (!record.last)
        return 1'b0;
      while (window_address.size() > 0)
        evict_oldest();
      close_run();
      finished.push_back(building);
      building = new();
      return 1'b1;
    endfunction

    function void push_all(record_t records [$]);
      foreach (records[i])
        void'(push(records[i]));
    endfunction
  endclass

  // Bucket store, directory, drain, spill queue and sweep, without timing.
  // Callers choose when drains happen, because on the chip that depends on the link.
  class sorter_model;
    bit [63:0] bucket [ROWS][SLOTS];
    int        fill [ROWS];
    bit        full [ROWS];
    int        drain_pointer;
    bit [63:0] spill_queue [$];
    bit [63:0] sent [$];
    int unsigned pattern_words;

    function new();
      clear();
    endfunction

    function void clear();
      for (int row = 0; row < ROWS; row++) begin
        fill[row] = 0;
        full[row] = 1'b0;
      end
      drain_pointer = 0;
      spill_queue.delete();
      sent.delete();
      pattern_words = 0;
    endfunction

    function void write(bit [63:0] word);
      int row;
      row = word_row(word);
      if (fill[row] == SLOTS) begin
        spill_queue.push_back({1'b1, word[62:0]});
        return;
      end
      bucket[row][fill[row]] = word;
      fill[row]++;
      if (fill[row] == SLOTS)
        full[row] = 1'b1;
    endfunction

    function void send(bit [63:0] word);
      sent.push_back(word);
      pattern_words++;
    endfunction

    // A waiting spilled run goes out before the next bucket word
    function void send_bucket_word(bit [63:0] word);
      while (spill_queue.size() > 0)
        send(spill_queue.pop_front());
      send(word);
    endfunction

    function bit drain();
      int row;
      for (int offset = 0; offset < ROWS; offset++) begin
        row = (drain_pointer + offset) % ROWS;
        if (full[row]) begin
          for (int slot = 0; slot < SLOTS; slot++)
            send_bucket_word(bucket[row][slot]);
          full[row] = 1'b0;
          fill[row] = 0;
          drain_pointer = (row + 1) % ROWS;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void end_pattern();
      for (int row = 0; row < ROWS; row++) begin
        for (int slot = 0; slot < fill[row]; slot++)
          send_bucket_word(bucket[row][slot]);
        fill[row] = 0;
        full[row] = 1'b0;
      end
      while (spill_queue.size() > 0)
        send(spill_queue.pop_front());
      sent.push_back(make_marker_word(pattern_words));
      pattern_words = 0;
      drain_pointer = 0;
    endfunction
  endclass

  // Egress words of one pattern. With drain_when_full a bucket drains as soon
  // as it fills; without it nothing drains before the sweep.
  function automatic void predict_egress(run_t runs [$], bit drain_when_full, ref bit [63:0] words [$]);
    sorter_model sorter;
    sorter = new();
    foreach (runs[i]) begin
      sorter.write(runs[i].word);
      if (drain_when_full)
        void'(sorter.drain());
    end
    sorter.end_pattern();
    words = sorter.sent;
  endfunction

endpackage
