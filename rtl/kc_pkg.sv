// Sizes and packet fields shared by every unit of the constant cache.
package kc_pkg;

  // SIZES
  localparam int LOCK_ENTRIES = 16;
  localparam int ENTRY_BITS = $clog2(LOCK_ENTRIES);
  localparam int CONSTANTS = 512;
  localparam int WINDOW_CONSTANTS = CONSTANTS / LOCK_ENTRIES;
  localparam int OFFSET_BITS = $clog2(WINDOW_CONSTANTS);
  localparam int WINDOW_BYTES_LOG2 = OFFSET_BITS + 4;
  localparam int WINDOW_BEATS = WINDOW_CONSTANTS / 2;
  localparam int BEAT_BITS = $clog2(WINDOW_BEATS);
  // A slot turns over in five cycles plus its clause's bundles, so six slots keep one-bundle clauses
  // at a bundle a cycle. E / 8 + 1, the larger from 48 entries on, keeps the full-table wait reachable.
  localparam int CLAUSE_SLOTS = LOCK_ENTRIES / 8 + 1 > 6 ? LOCK_ENTRIES / 8 + 1 : 6;
  localparam int SLOT_BITS = $clog2(CLAUSE_SLOTS);
  localparam int BANKS = 4;
  localparam int ROW_BITS = 7;
  localparam int ADDR_BITS = ENTRY_BITS + OFFSET_BITS;
  localparam int BUFFERS = 16;
  localparam int BUFFER_BITS = 4;
  localparam int WINDOW_INDEX_BITS = 12;
  localparam int TAG_BITS = BUFFER_BITS + WINDOW_INDEX_BITS;
  localparam int BASE_BITS = 33;
  localparam int SIZE_BITS = 13;
  localparam int AXI_ADDR_BITS = 40;
  localparam int WINDOW_ADDR_BITS = AXI_ADDR_BITS - WINDOW_BYTES_LOG2;
  localparam int SCAN_CHAINS = 16;

  // CLAUSE PACKET
  localparam int CLAUSE_BITS = 70;
  localparam logic [1:0] PACKET_HEADER = 2'd0;
  localparam logic [1:0] PACKET_DESCRIPTOR = 2'd1;
  localparam logic [1:0] PACKET_INVALIDATE_WINDOW = 2'd2;
  localparam logic [1:0] PACKET_INVALIDATE_BUFFER = 2'd3;
  localparam int WINDOW_FIELD_BITS = 1 + TAG_BITS;      // valid, buffer, window index
  localparam int HEADER_WINDOW_LSB = 2;                 // window k at 2 + 17 k
  localparam int PACKET_BUFFER_LSB = 2;
  localparam int DESCRIPTOR_BASE_LSB = 6;
  localparam int DESCRIPTOR_SIZE_LSB = 39;
  localparam int INVALIDATE_WINDOW_LSB = 6;

  // BUNDLE
  localparam int READS = 4;
  localparam int READ_FIELD_BITS = OFFSET_BITS + 4;     // offset, window select, relative, valid
  localparam int INDEX_BITS = 8;
  localparam int OPERAND_SELECTS = 15;
  localparam int SELECT_BITS = 4;
  localparam int INDEX_LSB = READS * READ_FIELD_BITS;
  localparam int SELECT_LSB = INDEX_LSB + INDEX_BITS;
  localparam int LAST_BIT = SELECT_LSB + OPERAND_SELECTS * SELECT_BITS;
  localparam int BUNDLE_BITS = LAST_BIT + 1;

  // OPERAND BUS
  localparam int CHANNEL_BITS = 32;
  localparam int CONSTANT_BITS = 128;
  localparam int OPERAND_BITS = OPERAND_SELECTS * CHANNEL_BITS;

  // AXI
  localparam int BEAT_DATA_BITS = 256;
  localparam logic [7:0] BURST_LENGTH = 8'(WINDOW_BEATS - 1);

endpackage
