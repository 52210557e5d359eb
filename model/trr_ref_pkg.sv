// Paracas-TRR reference model

package trr_ref_pkg;

  // Descriptor fields
  localparam int TILE_LSB      = 0;
  localparam int CORE_LSB      = 16;
  localparam int ORDINAL_LSB   = 18;
  localparam int PRIMITIVE_LSB = 34;
  localparam int SLOT_LSB      = 39;
  localparam int FIRST_BIT     = 44;
  localparam int LAST_BIT      = 45;
  localparam int BLOCK_END_BIT = 46;
  localparam int EMPTY_BIT     = 47;
  localparam int PRIM_ERR_BIT  = 48;
  localparam int TILE_ERR_BIT  = 49;

  localparam logic [63:0] SLOT_MASK = 64'h0000_0F80_0000_0000;

  // Longest list walked before the model gives up on a missing end word
  localparam int LIST_LIMIT = 4096;

  // One expected descriptor and the block behind it
  typedef struct packed {
    logic [63:0] descriptor;
    logic [39:0] block_address;
    logic [3:0]  block_beats;
  } trr_expect_t;

  typedef struct {
    bit [15:0] ordinal;
    bit [31:0] mask;
    bit [3:0]  beats;
    bit [39:0] block_address;
  } trr_entry_t;

  class trr_ref_model;

    // Memory image in 64-bit words, and the 32-byte beats that answer SLVERR
    bit [63:0] memory [bit [36:0]];
    bit        failing_beat [bit [34:0]];

    // Memory never written reads as all ones. A stray pointer then lands on
    // end words instead of an endless list.
    function bit [63:0] read_word(bit [39:0] address);
      if (memory.exists(address[39:3])) begin
        return memory[address[39:3]];
      end
      return '1;
    endfunction

    function void write_word(bit [39:0] address, bit [63:0] value);
      memory[address[39:3]] = value;
    endfunction

    function bit [255:0] read_beat(bit [39:0] address);
      bit [255:0] beat;
      for (int w = 0; w < 4; w++) begin
        beat[64*w +: 64] = read_word({address[39:5], 5'd0} + 40'(8 * w));
      end
      return beat;
    endfunction

    function bit [127:0] read_pair(bit [39:0] address);
      return {read_word({address[39:4], 4'd0} + 40'd8), read_word({address[39:4], 4'd0})};
    endfunction

    function bit beat_fails(bit [39:0] address);
      return failing_beat.exists(address[39:5]);
    endfunction

    function bit line_fails(bit [39:0] address);
      bit [39:0] line;
      line = {address[39:6], 6'd0};
      return beat_fails(line) || beat_fails(line + 40'd32);
    endfunction

    function bit block_fails(bit [39:0] address, int beats);
      for (int b = 0; b < beats; b++) begin
        if (beat_fails({address[39:5], 5'd0} + 40'(32 * b))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a is older than b when (b - a) mod 2^16 lies in 1 to 2^15 - 1
    static function bit older(bit [15:0] a, bit [15:0] b);
      bit [15:0] distance;
      distance = b - a;
      return distance != 0 && distance < 16'h8000;
    endfunction

    static function bit [63:0] empty_descriptor(bit [15:0] tile, bit tile_error);
      bit [63:0] d;
      d = '0;
      d[15:0] = tile;
      d[FIRST_BIT] = 1;
      d[LAST_BIT] = 1;
      d[EMPTY_BIT] = 1;
      d[TILE_ERR_BIT] = tile_error;
      return d;
    endfunction

    // Walk one list until its end word or a failed line
    function void read_list(bit [39:0] start, ref trr_entry_t entries[$], ref bit tile_error);
      bit [39:0] address;
      bit [63:0] low;
      bit [63:0] high;
      trr_entry_t entry;
      address = {start[39:4], 4'd0};
      for (int n = 0; n < LIST_LIMIT; n++) begin
        if (line_fails(address)) begin
          tile_error = 1;
          return;
        end
        low = read_word(address);
        high = read_word(address + 40'd8);
        if (low[63]) begin
          return;
        end
        if (low[47:16] != 0) begin
          entry.ordinal = low[15:0];
          entry.mask = low[47:16];
          entry.beats = 4'(low[50:48]) + 4'd1;
          entry.block_address = {high[39:5], 5'd0};
          entries.push_back(entry);
        end
        address = address + 40'd16;
      end
      $display("ERROR reference model: list at %h has no end word", start);
    endfunction

    // Expected descriptors of one tile, slot fields left at 0
    function void expect_tile(bit [39:0] region_base, bit [15:0] tile, ref trr_expect_t result[$]);
      bit [39:0] header;
      bit [63:0] pointer;
      bit tile_error;
      trr_entry_t lists [4][$];
      int head [4];
      int chosen;
      trr_entry_t entry;
      bit block_error;
      int top_bit;
      trr_expect_t item;

      result.delete();
      header = {region_base[39:5], 5'd0} + 40'(32 * int'(tile));

      // Header fill failed
      if (line_fails(header)) begin
        item.descriptor = empty_descriptor(tile, 1);
        item.block_address = '0;
        item.block_beats = '0;
        result.push_back(item);
        return;
      end

      // Decode the four lists
      tile_error = 0;
      for (int g = 0; g < 4; g++) begin
        pointer = read_word(header + 40'(8 * g));
        read_list({pointer[39:4], 4'd0}, lists[g], tile_error);
        head[g] = 0;
      end

      // Merge by ordinal, ties to the lower core
      forever begin
        chosen = -1;
        for (int g = 0; g < 4; g++) begin
          if (head[g] < lists[g].size()) begin
            if (chosen < 0) begin
              chosen = g;
            end else if (older(lists[g][head[g]].ordinal, lists[chosen][head[chosen]].ordinal)) begin
              chosen = g;
            end
          end
        end
        if (chosen < 0) begin
          break;
        end
        entry = lists[chosen][head[chosen]];
        head[chosen]++;
        block_error = block_fails(entry.block_address, int'(entry.beats));
        top_bit = 0;
        for (int i = 0; i < 32; i++) begin
          if (entry.mask[i]) begin
            top_bit = i;
          end
        end
        for (int i = 0; i < 32; i++) begin
          if (entry.mask[i]) begin
            item.descriptor = '0;
            item.descriptor[15:0] = tile;
            item.descriptor[17:16] = 2'(chosen);
            item.descriptor[33:18] = entry.ordinal;
            item.descriptor[38:34] = 5'(i);
            item.descriptor[FIRST_BIT] = result.size() == 0;
            item.descriptor[BLOCK_END_BIT] = i == top_bit;
            item.descriptor[PRIM_ERR_BIT] = block_error;
            item.block_address = entry.block_address;
            item.block_beats = entry.beats;
            result.push_back(item);
          end
        end
      end

      // Close the tile
      if (result.size() == 0) begin
        item.descriptor = empty_descriptor(tile, tile_error);
        item.block_address = '0;
        item.block_beats = '0;
        result.push_back(item);
      end else begin
        result[result.size() - 1].descriptor[LAST_BIT] = 1;
        result[result.size() - 1].descriptor[TILE_ERR_BIT] = tile_error;
      end
    endfunction

    // Readable form of a descriptor for reports
    static function string describe(bit [63:0] d);
      return $sformatf("tile %0d core %0d ord %h prim %0d slot %0d first %0d last %0d end %0d empty %0d perr %0d terr %0d rsvd %h",
                       d[15:0], d[17:16], d[33:18], d[38:34], d[43:39], d[FIRST_BIT], d[LAST_BIT],
                       d[BLOCK_END_BIT], d[EMPTY_BIT], d[PRIM_ERR_BIT], d[TILE_ERR_BIT], d[63:50]);
    endfunction

  endclass

endpackage
