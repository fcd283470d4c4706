// =====================================================================
// fakeregfile_128x64.sv  Simulation model of the staging macro
// =====================================================================

// Planted faults, selected by plusarg and stepped by the bench
package macro_faults;

  typedef enum {STUCK_AT_0, STUCK_AT_1, COUPLING_RISE, COUPLING_FALL} kind_e;

  typedef struct {
    string pattern;
    kind_e kind;
    int    address;
    int    bit_index;
    int    step;
  } fault_t;

  // Step of the run in force, and macros that took a fault
  int step    = 0;
  int planted = 0;

  function automatic void split(string text, byte separator, output string parts [$]);
    int first = 0;
    parts.delete();
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text.getc(index) == separator) begin
        parts.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  function automatic bit is_number(string text);
    if (text.len() == 0)
      return 0;
    for (int index = 0; index < text.len(); index++)
      if (text.getc(index) < "0" || text.getc(index) > "9")
        return 0;
    return 1;
  endfunction

  // Entries PATTERN,KIND,ADDRESS,BIT[,STEP] joined by '+'. A fault
  // without a step acts in every step, marked by step -1.
  function automatic bit parse(string list, output fault_t faults [$], output string problem);
    string entries [$];
    problem = "";
    faults.delete();
    split(list, "+", entries);
    foreach (entries[index]) begin
      string  fields [$];
      fault_t fault;
      split(entries[index], ",", fields);
      if (fields.size() < 4 || fields.size() > 5) begin
        problem = $sformatf("entry '%s' needs 4 or 5 fields", entries[index]);
        return 0;
      end
      fault.pattern = fields[0];
      case (fields[1])
        "stuck0":        fault.kind = STUCK_AT_0;
        "stuck1":        fault.kind = STUCK_AT_1;
        "coupling_rise": fault.kind = COUPLING_RISE;
        "coupling_fall": fault.kind = COUPLING_FALL;
        default: begin
          problem = $sformatf("kind '%s' is not stuck0, stuck1, coupling_rise or coupling_fall", fields[1]);
          return 0;
        end
      endcase
      for (int field = 2; field < fields.size(); field++)
        if (!is_number(fields[field])) begin
          problem = $sformatf("field '%s' of entry '%s' is not a number", fields[field], entries[index]);
          return 0;
        end
      fault.address   = fields[2].atoi();
      fault.bit_index = fields[3].atoi();
      fault.step      = fields.size() == 5 ? fields[4].atoi() : -1;
      if (fault.address > 127 || fault.bit_index > 63) begin
        problem = $sformatf("entry '%s' names no word or bit of a 128 x 64 macro", entries[index]);
        return 0;
      end
      faults.push_back(fault);
    end
    return 1;
  endfunction

  // Glob match of a whole name, with * and ?
  function automatic bit name_matches(string pattern, string name);
    int place  = 0;
    int letter = 0;
    int star   = -1;
    int resume = 0;
    while (letter < name.len()) begin
      if (place < pattern.len() && (pattern.getc(place) == "?" || pattern.getc(place) == name.getc(letter))) begin
        place++;
        letter++;
      end else if (place < pattern.len() && pattern.getc(place) == "*") begin
        star   = place;
        resume = letter;
        place++;
      end else if (star >= 0) begin
        place  = star + 1;
        resume++;
        letter = resume;
      end else
        return 0;
    end
    while (place < pattern.len() && pattern.getc(place) == "*")
      place++;
    return place == pattern.len();
  endfunction

endpackage

// Read and write enables seen by each instance, by instance path, for
// the bench to clear and check
package macro_operations;

  int unsigned reads  [string];
  int unsigned writes [string];

  function automatic void clear();
    foreach (reads[name])
      reads[name] = 0;
    foreach (writes[name])
      writes[name] = 0;
  endfunction

endpackage

// Two ports on their own clocks. A read and a write of one address at
// the same instant give unknown read data, which both blocks check
// because their order within a time step is free.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  localparam int WORDS = 128;

  logic [63:0] memory [WORDS];
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic        write_enable;
  realtime     read_time    = -1.0;
  realtime     write_time   = -1.0;
  realtime     spoiled_time = -2.0;

  // =================================================================
  // Planted faults
  // =================================================================

  // +macro_fault=PATTERN,KIND,ADDRESS,BIT[,STEP], entries joined by '+',
  // plants a fault in every instance whose path matches PATTERN. KIND
  // is stuck0, stuck1, coupling_rise or coupling_fall. In a coupling
  // fault a rise or a fall of the bit in word ADDRESS sets the same bit
  // of word ADDRESS+1. A fault with a STEP acts only while
  // macro_faults::step, which the bench sets, equals it.
  macro_faults::fault_t faults [$];
  string                fault_list;
  string                fault_problem;
  string                instance_name;

  initial begin
    instance_name = $sformatf("%m");
    macro_operations::reads[instance_name]  = 0;
    macro_operations::writes[instance_name] = 0;
    if ($value$plusargs("macro_fault=%s", fault_list)) begin
      macro_faults::fault_t listed [$];
      if (!macro_faults::parse(fault_list, listed, fault_problem))
        $error("%s: +macro_fault %s", instance_name, fault_problem);
      foreach (listed[index])
        if (macro_faults::name_matches(listed[index].pattern, instance_name)) begin
          faults.push_back(listed[index]);
          macro_faults::planted++;
        end
    end
  end

  function automatic bit acting(macro_faults::fault_t fault);
    return fault.step < 0 || fault.step == macro_faults::step;
  endfunction

  function automatic logic [63:0] with_stuck_bits(logic [6:0] address, logic [63:0] word);
    logic [63:0] result = word;
    foreach (faults[index])
      if (acting(faults[index]) && faults[index].address == int'(address))
        case (faults[index].kind)
          macro_faults::STUCK_AT_0: result[faults[index].bit_index] = 1'b0;
          macro_faults::STUCK_AT_1: result[faults[index].bit_index] = 1'b1;
          default: ;
        endcase
    return result;
  endfunction

  // =================================================================
  // Read port
  // =================================================================

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      macro_operations::reads[instance_name]++;
      read_time    = $realtime;
      read_address = raddr_in;
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
        read_word <= 'x;
      else if (write_time == read_time && write_enable !== 1'b0 && (write_address == raddr_in) !== 1'b0)
        read_word <= 'x;
      else
        read_word <= with_stuck_bits(raddr_in, memory[raddr_in]);
    end
  end

  // =================================================================
  // Write port
  // =================================================================

  always @(posedge wclk) begin
    write_time    = $realtime;
    write_enable  = wen_in;
    write_address = waddr_in;
    if (wen_in !== 1'b0) begin
      macro_operations::writes[instance_name]++;
      if (^waddr_in === 1'bx) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end else if (wen_in !== 1'b1) begin
        memory[waddr_in] <= 'x;
      end else begin
        write_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        memory[waddr_in] <= write_word;

        // Coupling victims, in the same edge as the aggressor's write
        foreach (faults[index])
          if (acting(faults[index]) && faults[index].address == int'(waddr_in)) begin
            logic stored_bit;
            logic written_bit;
            stored_bit = memory[waddr_in][faults[index].bit_index];
            written_bit = write_word[faults[index].bit_index];
            if ((faults[index].kind == macro_faults::COUPLING_RISE && stored_bit === 1'b0 && written_bit === 1'b1) ||
                (faults[index].kind == macro_faults::COUPLING_FALL && stored_bit === 1'b1 && written_bit === 1'b0))
              memory[7'(waddr_in + 7'd1)][faults[index].bit_index] <= 1'b1;
          end
      end
      if (read_time == write_time && (read_address == waddr_in) !== 1'b0)
        spoiled_time = write_time;
    end
  end

  // A read spoiled by a later write of the same instant stays unknown
  // until the next read.
  assign rdata_out = (spoiled_time == read_time) ? 'x : read_word;

endmodule
