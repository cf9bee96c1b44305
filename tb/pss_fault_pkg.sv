// Macro fault table

package pss_fault_pkg;

  localparam int FAULT_LANES  = 8;
  localparam int FAULT_MACROS = 10;
  localparam int MACRO_LINE_LOW  = 8;
  localparam int MACRO_LINE_HIGH = 9;

  // Stuck-at cell of each lane macro
  bit       fault_enable  [FAULT_LANES][FAULT_MACROS];
  bit [7:0] fault_address [FAULT_LANES][FAULT_MACROS];
  bit [5:0] fault_bit     [FAULT_LANES][FAULT_MACROS];
  bit       fault_value   [FAULT_LANES][FAULT_MACROS];

  // Check a lane and macro index
  function automatic bit fault_slot_valid(int lane, int macro);
    return lane >= 0 && lane < FAULT_LANES && macro >= 0 && macro < FAULT_MACROS;
  endfunction

  // Set one stuck-at cell
  function automatic void set_fault(int lane, int macro, int address, int bit_index, bit value);
    int words;
    words = macro >= MACRO_LINE_LOW ? 64 : 256;
    if (!fault_slot_valid(lane, macro) || address < 0 || address >= words || bit_index < 0 || bit_index > 63) begin
      $error("set_fault: no cell at lane %0d macro %0d address %0d bit %0d", lane, macro, address, bit_index);
      return;
    end
    fault_enable[lane][macro] = 1'b1;
    fault_address[lane][macro] = 8'(address);
    fault_bit[lane][macro] = 6'(bit_index);
    fault_value[lane][macro] = value;
  endfunction

  // Remove one fault
  function automatic void clear_fault(int lane, int macro);
    if (!fault_slot_valid(lane, macro)) begin
      $error("clear_fault: no macro at lane %0d macro %0d", lane, macro);
      return;
    end
    fault_enable[lane][macro] = 1'b0;
  endfunction

  // Remove every fault
  function automatic void clear_faults();
    for (int lane = 0; lane < FAULT_LANES; lane++) begin
      for (int macro = 0; macro < FAULT_MACROS; macro++) begin
        fault_enable[lane][macro] = 1'b0;
      end
    end
  endfunction

  // Apply the stuck-at cell to a word read
  function automatic logic [63:0] apply_fault(int lane, int macro, int address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (fault_slot_valid(lane, macro)) begin
      if (fault_enable[lane][macro] && int'(fault_address[lane][macro]) == address) begin
        result[fault_bit[lane][macro]] = fault_value[lane][macro];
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
