// Moorea-ROB shared sizes and field positions
package rob_pkg;

  // Ring
  localparam int DEPTH = 128;
  localparam int GROUP_BITS = 7;
  localparam int CLUSTERS = 4;
  localparam int SLOTS = 2;
  localparam int WINDOW = 16;
  localparam int WRITEBACK_PORTS = 4;

  // Flush
  localparam int FLUSH_HOLDOFF = 16;
  localparam int WALK_QUEUE = 8;
  localparam int WALK_HOLD_LEVEL = 3;

  // Micro-op word
  localparam int UOP_BITS = 64;
  localparam int UOP_OLD_PREG_LSB = 0;
  localparam int UOP_NEW_PREG_LSB = 8;
  localparam int UOP_ARCH_DEST_LSB = 16;
  localparam int UOP_DEST_VALID = 21;
  localparam int UOP_FLAGS_LSB = 22;
  localparam int UOP_TYPE_LSB = 32;
  localparam int PREG_BITS = 8;

  // Writeback word
  localparam int WRITEBACK_BITS = 64;
  localparam int WB_VALID = 63;
  localparam int WB_GROUP_LSB = 56;
  localparam int WB_SLOT = 55;
  localparam int WB_EXCEPTION = 54;
  localparam int WB_CAUSE_LSB = 48;
  localparam int WB_ADDRESS_LSB = 0;
  localparam int CAUSE_BITS = 6;
  localparam int ADDRESS_BITS = 48;

  // Exception record identifier, which changes at every load of a partition's held record
  localparam int RECORD_ID_BITS = 3;
  localparam int PC_BITS = 48;

  // Scan
  localparam int SCAN_CHAINS = 8;

  // MBIST result bits: two per partition, then the PC store and the exception store
  localparam int SRAMS = 10;

  // Identification
  localparam logic [31:0] IDCODE = 32'h24D5_2001;
  localparam logic [15:0] AHB_ID_TAG = 16'h524F;
  localparam logic [7:0] VERSION = 8'h02;

endpackage
