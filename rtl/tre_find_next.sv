// First set bit at or after a start index, wrapping past the top
//
// The vector is cut into groups. Every group finds its own lowest set bit in
// parallel, and a priority pick over the group summaries chooses whose answer
// to use. The start group is split in two: its part at or above the start
// comes first, its part below the start comes last, after every other group.
// With AFTER = 1 the search begins one place above the start, so the start
// bit itself comes last.

module tre_find_next #(
  parameter int WIDTH = 128,
  parameter int GROUP = 8,
  parameter int AFTER = 0
) (
  input  logic [WIDTH-1:0]         bits,
  input  logic [$clog2(WIDTH)-1:0] start,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic [WIDTH/GROUP-1:0]   group_hot,
  output logic [GROUP-1:0]         bit_hot
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int BIT_BITS = $clog2(GROUP);
  localparam int GROUP_BITS = $clog2(GROUPS);

  function automatic logic [BIT_BITS-1:0] lowest_bit(input logic [GROUP-1:0] word);
    logic [GROUP-1:0] below;
    logic [BIT_BITS-1:0] result;
    below = word << 1;
    for (int span = 1; span < GROUP; span = span * 2) begin
      below = below | (below << span);
    end
    result = '0;
    for (int i = 0; i < GROUP; i++) begin
      result = result | (BIT_BITS'(i) & {BIT_BITS{word[i] && !below[i]}});
    end
    return result;
  endfunction

  function automatic logic [GROUP-1:0] lowest_hot(input logic [GROUP-1:0] word);
    logic [GROUP-1:0] below;
    below = word << 1;
    for (int span = 1; span < GROUP; span = span * 2) begin
      below = below | (below << span);
    end
    return word & ~below;
  endfunction

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] word);
    logic [GROUPS-1:0] below;
    below = word << 1;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      below = below | (below << span);
    end
    return word & ~below;
  endfunction

  logic [GROUP_BITS-1:0] start_group;
  logic [BIT_BITS-1:0]   start_bit;

  assign start_group = start[INDEX_BITS-1:BIT_BITS];
  assign start_bit = start[BIT_BITS-1:0];

  // group summaries
  logic [GROUPS-1:0]   group_any;
  logic [BIT_BITS-1:0] group_first [GROUPS];
  logic [GROUPS-1:0]   group_after;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    assign group_any[g] = |bits[g*GROUP +: GROUP];
    assign group_first[g] = lowest_bit(bits[g*GROUP +: GROUP]);
  end

  assign group_after = {GROUPS{1'b1}} << start_group << 1;

  // head of the start group
  logic [GROUP-1:0]    start_word;
  logic [GROUP-1:0]    at_or_above;
  logic [GROUP-1:0]    head_word;
  logic                head_any;
  logic [BIT_BITS-1:0] head_first;

  // Selects and encodes are written as AND-OR terms. Written as chains of
  // ifs they became priority chains of muxes in synthesis.
  always_comb begin
    start_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      start_word = start_word | (bits[g*GROUP +: GROUP] & {GROUP{start_group == GROUP_BITS'(g)}});
    end
  end

  assign at_or_above = {GROUP{1'b1}} << start_bit << AFTER;
  assign head_word = start_word & at_or_above;
  assign head_any = |head_word;
  assign head_first = lowest_bit(head_word);

  // later groups, then the whole vector from the bottom
  logic [GROUPS-1:0]     later_any;
  logic                  has_later;
  logic [GROUPS-1:0]     chosen;
  logic [GROUP_BITS-1:0] chosen_group;
  logic [BIT_BITS-1:0]   chosen_bit;

  assign later_any = group_any & group_after;
  assign has_later = |later_any;
  assign chosen = has_later ? first_group(later_any) : first_group(group_any);

  always_comb begin
    chosen_group = '0;
    chosen_bit = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_group = chosen_group | (GROUP_BITS'(g) & {GROUP_BITS{chosen[g]}});
      chosen_bit = chosen_bit | (group_first[g] & {BIT_BITS{chosen[g]}});
    end
  end

  // result
  assign found = |group_any;
  assign index = head_any ? {start_group, head_first} : {chosen_group, chosen_bit};

  // The same result one-hot, as a group and a bit within it, for users that
  // decode the index again.
  logic [GROUPS-1:0] start_hot;
  logic [GROUP-1:0]  chosen_bit_hot;

  always_comb begin
    chosen_bit_hot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      start_hot[g] = start_group == GROUP_BITS'(g);
      chosen_bit_hot = chosen_bit_hot | (lowest_hot(bits[g*GROUP +: GROUP]) & {GROUP{chosen[g]}});
    end
  end

  assign group_hot = head_any ? start_hot : chosen;
  assign bit_hot = head_any ? lowest_hot(head_word) : chosen_bit_hot;

endmodule
