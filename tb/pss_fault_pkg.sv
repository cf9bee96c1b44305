// Macro fault table

package pss_fault_pkg;

  localparam int FAULT_LANES  = 8;
  localparam int FAULT_MACROS = 10;
  localparam int FAULT_SLOTS  = 8;
  localparam int MACRO_LINE_LOW  = 8;
  localparam int MACRO_LINE_HIGH = 9;

  // A stuck cell reads as its value. A bridge shorts a bit to the bit above it, and both read as the
  // AND of the two cells, so it shows only where the two bits differ.
  typedef enum bit [1:0] {FAULT_NONE, FAULT_STUCK, FAULT_BRIDGE} fault_kind_t;

  // Up to eight faults in each lane macro
  fault_kind_t fault_kind    [FAULT_LANES][FAULT_MACROS][FAULT_SLOTS];
  bit [7:0]    fault_address [FAULT_LANES][FAULT_MACROS][FAULT_SLOTS];
  bit [5:0]    fault_bit     [FAULT_LANES][FAULT_MACROS][FAULT_SLOTS];
  bit          fault_value   [FAULT_LANES][FAULT_MACROS][FAULT_SLOTS];

  // Check a lane and macro index
  function automatic bit fault_slot_valid(int lane, int macro);
    return lane >= 0 && lane < FAULT_LANES && macro >= 0 && macro < FAULT_MACROS;
  endfunction

  // Add a fault in the first free slot of a macro
  function automatic void add_fault(fault_kind_t kind, int lane, int macro, int address, int bit_index, bit value);
    int words;
    int last_bit;
    words = macro >= MACRO_LINE_LOW ? 64 : 256;
    last_bit = kind == FAULT_BRIDGE ? 62 : 63;
    if (!fault_slot_valid(lane, macro) || address < 0 || address >= words || bit_index < 0
        || bit_index > last_bit) begin
      $error("add_fault: no cell at lane %0d macro %0d address %0d bit %0d", lane, macro, address, bit_index);
      return;
    end
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (fault_kind[lane][macro][slot] == FAULT_NONE) begin
        fault_kind[lane][macro][slot] = kind;
        fault_address[lane][macro][slot] = 8'(address);
        fault_bit[lane][macro][slot] = 6'(bit_index);
        fault_value[lane][macro][slot] = value;
        return;
      end
    end
    $error("add_fault: lane %0d macro %0d already has %0d faults", lane, macro, FAULT_SLOTS);
  endfunction

  // Set one stuck-at cell
  function automatic void set_fault(int lane, int macro, int address, int bit_index, bit value);
    add_fault(FAULT_STUCK, lane, macro, address, bit_index, value);
  endfunction

  // Short a bit to the bit above it
  function automatic void set_bridge(int lane, int macro, int address, int bit_index);
    add_fault(FAULT_BRIDGE, lane, macro, address, bit_index, 1'b0);
  endfunction

  // Remove the faults of one macro
  function automatic void clear_fault(int lane, int macro);
    if (!fault_slot_valid(lane, macro)) begin
      $error("clear_fault: no macro at lane %0d macro %0d", lane, macro);
      return;
    end
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_kind[lane][macro][slot] = FAULT_NONE;
    end
  endfunction

  // Remove every fault
  function automatic void clear_faults();
    for (int lane = 0; lane < FAULT_LANES; lane++) begin
      for (int macro = 0; macro < FAULT_MACROS; macro++) begin
        clear_fault(lane, macro);
      end
    end
  endfunction

  // Apply the faults to a word read, bridges first and stuck cells over them
  function automatic logic [63:0] apply_fault(int lane, int macro, int address, logic [63:0] word);
    logic [63:0] result;
    logic        shorted;
    int          position;
    bit          here;
    result = word;
    if (fault_slot_valid(lane, macro)) begin
      for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
        position = int'(fault_bit[lane][macro][slot]);
        here = int'(fault_address[lane][macro][slot]) == address;
        if (here && fault_kind[lane][macro][slot] == FAULT_BRIDGE) begin
          shorted = word[position] & word[position + 1];
          result[position] = shorted;
          result[position + 1] = shorted;
        end
      end
      for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
        position = int'(fault_bit[lane][macro][slot]);
        here = int'(fault_address[lane][macro][slot]) == address;
        if (here && fault_kind[lane][macro][slot] == FAULT_STUCK) begin
          result[position] = fault_value[lane][macro][slot];
        end
      end
    end
    return result;
  endfunction

  // Read a decimal number, -1 when none starts there
  function automatic int decimal_at(string path, int position);
    int value;
    byte character;
    value = -1;
    for (int i = position; i < path.len(); i++) begin
      character = path.getc(i);
      if (character < 8'h30 || character > 8'h39) begin
        break;
      end
      value = (value < 0 ? 0 : value * 10) + int'(character) - 48;
    end
    return value;
  endfunction

  // Find the lane in a hierarchical name, 0 outside a lane
  function automatic int path_lane(string path);
    int lane;
    lane = 0;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && decimal_at(path, i + 6) >= 0) begin
        lane = decimal_at(path, i + 6);
      end
    end
    return lane;
  endfunction

  // Find the macro in a hierarchical name, -1 when it names none
  function automatic int path_macro(string path);
    int macro;
    int number;
    macro = -1;
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_mem") begin
        number = decimal_at(path, i + 5);
        if (number >= 0 && number < MACRO_LINE_LOW) begin
          macro = number;
        end else if (path.substr(i + 5, i + 7) == "_lo") begin
          macro = MACRO_LINE_LOW;
        end else if (path.substr(i + 5, i + 7) == "_hi") begin
          macro = MACRO_LINE_HIGH;
        end
      end
    end
    return macro;
  endfunction

endpackage
