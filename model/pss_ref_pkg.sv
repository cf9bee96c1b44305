// Stripe splitter reference model

package pss_ref_pkg;

  import pss_pkg::*;

  typedef logic [BEAT_BITS-1:0] beat_t;

  // Register contents that a frame runs with
  typedef struct {
    bit enable;
    int frame_rows;
    int pitch;
    int overlap;
    int offset [LANES];
    int dx [LANES];
    int dy [LANES];
  } stripe_config_t;

  // Fields of an MBIST_RESULT response
  typedef struct {
    int state;
    int select;
    logic [RECORD_BITS-1:0] record;
    bit all_passed;
    int cycles;
  } mbist_response_t;

  localparam int MBIST_IDLE    = 0;
  localparam int MBIST_WAITING = 1;
  localparam int MBIST_RUNNING = 2;
  localparam int MBIST_DONE    = 3;
  localparam int MBIST_ABORTED = 4;

  // APB register rules
  class pss_ref_registers;

    // Give the register reset values
    static function stripe_config_t reset_values();
      stripe_config_t config_value;
      config_value.enable = 0;
      config_value.frame_rows = 1024;
      config_value.pitch = 64;
      config_value.overlap = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        config_value.offset[lane] = 0;
        config_value.dx[lane] = 0;
        config_value.dy[lane] = 0;
      end
      return config_value;
    endfunction

    // Pack the stripe and lane registers
    static function logic [31:0] stripe_word(int pitch, int overlap);
      return {12'b0, 4'(overlap), 4'b0, 12'(pitch)};
    endfunction

    static function logic [31:0] lane_word(stripe_config_t regs, int lane);
      return {4'b0, 4'(regs.dy[lane]), 4'b0, 4'(regs.dx[lane]), 4'b0, 12'(regs.offset[lane])};
    endfunction

    // Decode a lane register address, or return -1
    static function int lane_of_address(logic [11:0] address);
      if (address >= REG_LANE0 && address < REG_LANE0 + 4 * LANES && address[1:0] == 2'b00)
        return int'((address - REG_LANE0) >> 2);
      return -1;
    endfunction

    // Apply an APB write to the holding registers and give the expected slverr
    static function bit write(inout stripe_config_t regs, input logic [11:0] address,
                              input logic [31:0] data);
      int lane;
      int pitch;
      int overlap;

      if (address == REG_CTRL) begin
        regs.enable = data[0];
        return 0;
      end

      if (address == REG_FRAME) begin
        if (data[15:0] == 0)
          return 1;
        regs.frame_rows = int'(data[15:0]);
        return 0;
      end

      if (address == REG_STRIPE) begin
        pitch = int'(data[11:0]);
        overlap = int'(data[19:16]);
        if (pitch == 0 || overlap > OVERLAP_MAX || pitch < overlap)
          return 1;
        regs.pitch = pitch;
        regs.overlap = overlap;
        return 0;
      end

      lane = lane_of_address(address);
      if (lane >= 0) begin
        regs.offset[lane] = int'(data[11:0]);
        regs.dx[lane] = int'(data[19:16]);
        regs.dy[lane] = int'(data[27:24]);
        return 0;
      end

      // Reject read-only and unused addresses
      return 1;
    endfunction

    // Give the read data and slverr expected of every register but STATUS
    static function bit read(input stripe_config_t regs, input logic [11:0] address,
                             output logic [31:0] data);
      int lane;
      data = '0;

      if (address == REG_ID) begin
        data = BLOCK_ID;
        return 0;
      end

      if (address == REG_CTRL) begin
        data[0] = regs.enable;
        return 0;
      end

      if (address == REG_FRAME) begin
        data[15:0] = 16'(regs.frame_rows);
        return 0;
      end

      if (address == REG_STRIPE) begin
        data = stripe_word(regs.pitch, regs.overlap);
        return 0;
      end

      lane = lane_of_address(address);
      if (lane >= 0) begin
        data = lane_word(regs, lane);
        return 0;
      end

      // STATUS is read-only and answered by the caller
      if (address == REG_STATUS)
        return 0;
      return 1;
    endfunction

  endclass

  // Resample one pixel
  function automatic int resample(int a, int b, int c, int d, int dx, int dy);
    int h_cur;
    int h_prev;
    int v;
    h_cur = a * (16 - dx) + b * dx;
    h_prev = c * (16 - dx) + d * dx;
    v = h_cur * (16 - dy) + h_prev * dy;
    return (v + 128) >> 8;
  endfunction

  // Give the live weight of overlap row index of O rows, in 1/256
  function automatic int live_weight(int overlap, int index);
    return (256 * (2 * (overlap - index) - 1) + overlap) / (2 * overlap);
  endfunction

  // Split a dose into its live share
  function automatic int live_share(int dose, int overlap, int index);
    return (dose * live_weight(overlap, index) + 128) >> 8;
  endfunction

  class pss_ref_model;

    stripe_config_t frame_config;
    int row;
    int beat;
    beat_t current_row [ROW_BEATS];
    beat_t previous_row [ROW_BEATS];
    beat_t stored [LANES][OVERLAP_MAX][ROW_BEATS];

    // Start a frame with its snapshot
    function void start_frame(stripe_config_t snapshot);
      frame_config = snapshot;
      row = 0;
      beat = 0;
    endfunction

    function bit frame_complete();
      return row >= frame_config.frame_rows;
    endfunction

    // Give the overlap row index of a row for a lane, or -1
    function int overlap_index(int lane, int row_index);
      int boundary;
      int offset;
      offset = frame_config.offset[lane];
      if (frame_config.overlap == 0 || row_index < offset)
        return -1;
      boundary = offset + ((row_index - offset) / frame_config.pitch) * frame_config.pitch;
      if (boundary == 0 || row_index - boundary >= frame_config.overlap)
        return -1;
      return row_index - boundary;
    endfunction

    // Give the rows a lane replays after a row, 0 where it is no replay point
    function int replay_rows(int lane, int row_index);
      int index;
      index = overlap_index(lane, row_index);
      if (index < 0)
        return 0;
      if (index == frame_config.overlap - 1 || row_index == frame_config.frame_rows - 1)
        return index + 1;
      return 0;
    endfunction

    // Tell whether the stream pauses after a beat of the current frame
    function bit pause_point(int row_index, int beat_index);
      if (beat_index != ROW_BEATS - 1)
        return 0;
      if (row_index == frame_config.frame_rows - 1)
        return 1;
      for (int lane = 0; lane < LANES; lane++)
        if (replay_rows(lane, row_index) > 0)
          return 1;
      return 0;
    endfunction

    // Give the most rows that any lane replays after a beat
    function int pause_rows(int row_index, int beat_index);
      int rows;
      rows = 0;
      if (beat_index != ROW_BEATS - 1)
        return 0;
      for (int lane = 0; lane < LANES; lane++)
        if (replay_rows(lane, row_index) > rows)
          rows = replay_rows(lane, row_index);
      return rows;
    endfunction

    // Take one accepted beat, and give each lane's live beat and the rows it replays next
    function void accept(beat_t data, output beat_t live [LANES], output int replay [LANES]);
      int x;
      int left;
      int a;
      int b;
      int c;
      int d;
      int dose;
      int index;
      int share;
      beat_t upper;

      current_row[beat] = data;

      for (int lane = 0; lane < LANES; lane++) begin
        index = overlap_index(lane, row);
        live[lane] = '0;
        for (int pixel = 0; pixel < BEAT_PIXELS; pixel++) begin
          x = BEAT_PIXELS * beat + pixel;
          left = (x == 0) ? 0 : x - 1;
          a = int'(current_row[x / BEAT_PIXELS][PIXEL_BITS * (x % BEAT_PIXELS) +: PIXEL_BITS]);
          b = int'(current_row[left / BEAT_PIXELS][PIXEL_BITS * (left % BEAT_PIXELS) +: PIXEL_BITS]);
          upper = (row == 0) ? current_row[x / BEAT_PIXELS] : previous_row[x / BEAT_PIXELS];
          c = int'(upper[PIXEL_BITS * (x % BEAT_PIXELS) +: PIXEL_BITS]);
          upper = (row == 0) ? current_row[left / BEAT_PIXELS] : previous_row[left / BEAT_PIXELS];
          d = int'(upper[PIXEL_BITS * (left % BEAT_PIXELS) +: PIXEL_BITS]);
          dose = resample(a, b, c, d, frame_config.dx[lane], frame_config.dy[lane]);
          share = dose;
          if (index >= 0) begin
            share = live_share(dose, frame_config.overlap, index);
            stored[lane][index][beat][PIXEL_BITS * pixel +: PIXEL_BITS] = 8'(dose - share);
          end
          live[lane][PIXEL_BITS * pixel +: PIXEL_BITS] = 8'(share);
        end
        replay[lane] = (beat == ROW_BEATS - 1) ? replay_rows(lane, row) : 0;
      end

      // Advance to the next beat
      beat++;
      if (beat == ROW_BEATS) begin
        previous_row = current_row;
        beat = 0;
        row++;
      end
    endfunction

    // Give a stored share of a lane for replay
    function beat_t replay_beat(int lane, int slot, int beat_index);
      return stored[lane][slot][beat_index];
    endfunction

  endclass

  // A fault in one word of a macro. A stuck cell reads as its value, and a bridge joins a bit to the bit
  // above it, so that both read as the AND of the two cells.
  typedef struct {
    bit bridge;
    int address;
    int bit_index;
    bit value;
  } cell_fault_t;

  // Memory BIST records and responses
  class pss_ref_mbist;

    // Describe a stuck-at cell
    static function cell_fault_t stuck(int address, int bit_index, bit value);
      cell_fault_t fault;
      fault.bridge = 0;
      fault.address = address;
      fault.bit_index = bit_index;
      fault.value = value;
      return fault;
    endfunction

    // Describe a bridge between a bit and the bit above it
    static function cell_fault_t bridge(int address, int bit_index);
      cell_fault_t fault;
      fault.bridge = 1;
      fault.address = address;
      fault.bit_index = bit_index;
      fault.value = 0;
      return fault;
    endfunction

    // Give the word that a read returns from a faulty macro
    static function logic [63:0] read_word(logic [63:0] stored, int address, cell_fault_t faults [$]);
      logic [63:0] word;
      word = stored;
      foreach (faults[index])
        if (faults[index].bridge && faults[index].address == address) begin
          word[faults[index].bit_index] = stored[faults[index].bit_index] & stored[faults[index].bit_index + 1];
          word[faults[index].bit_index + 1] = word[faults[index].bit_index];
        end
      foreach (faults[index])
        if (!faults[index].bridge && faults[index].address == address)
          word[faults[index].bit_index] = faults[index].value;
      return word;
    endfunction

    // Give the final record of one macro after the 17N March on both backgrounds
    static function logic [RECORD_BITS-1:0] record(int words, cell_fault_t faults [$]);
      typedef enum {W0, W1, R0, R1} operation_t;
      operation_t element_ops [5][$];
      bit element_down [5];
      logic [63:0] memory [256];
      logic [63:0] background;
      logic [63:0] expected;
      logic [63:0] got;
      logic [RECORD_BITS-1:0] record;
      int address;
      bit failed;

      element_ops[0] = '{W0};
      element_ops[1] = '{R0, W1, R1, W0, R0, W1};
      element_ops[2] = '{R1, W0, W1};
      element_ops[3] = '{R1, W0, W1, W0};
      element_ops[4] = '{R0, W1, W0};
      element_down = '{0, 0, 1, 0, 1};

      record = '0;
      failed = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int element = 0; element < 5; element++) begin
          for (int step = 0; step < words; step++) begin
            address = element_down[element] ? words - 1 - step : step;
            if (pass == 0)
              background = '0;
            else
              background = address[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
            foreach (element_ops[element][op]) begin
              case (element_ops[element][op])
                W0: memory[address] = background;
                W1: memory[address] = ~background;
                default: begin
                  expected = (element_ops[element][op] == R0) ? background : ~background;
                  got = read_word(memory[address], address, faults);
                  if (got != expected && !failed) begin
                    failed = 1;
                    record[RECORD_FAIL] = 1;
                    record[RECORD_ADDR_LSB +: 8] = 8'(address);
                    for (int position = 63; position >= 0; position--)
                      if (got[position] != expected[position])
                        record[RECORD_BIT_LSB +: 6] = 6'(position);
                  end
                end
              endcase
            end
          end
        end
      end
      record[RECORD_DONE] = 1;
      return record;
    endfunction

    // Give the words of a lane macro
    static function int words(int macro);
      return (macro < BOUNDARY_MACROS) ? 256 : 64;
    endfunction

    // Split an MBIST_RESULT response into its fields
    static function mbist_response_t decode(logic [47:0] bits);
      mbist_response_t response;
      response.state = int'(bits[2:0]);
      response.select = int'(bits[9:3]);
      response.record = bits[26:10];
      response.all_passed = bits[27];
      response.cycles = int'(bits[47:32]);
      return response;
    endfunction

  endclass

endpackage
