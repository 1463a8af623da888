// Common widths and field positions of Jamun-CRD.
package crd_pkg;

  // SIZES
  localparam int SLOTS = 32;
  localparam int BEATS = 4;                 // 64 B beats in a 256 B chunk
  localparam int VALUES = 16;               // FP32 values in a beat
  localparam int DATA_W = 512;
  localparam int CHUNK_W = 16;              // chunk index within a descriptor

  // TAG
  localparam int TAG_SLOT_LO = 0;           // [4:0]
  localparam int TAG_CHANNEL_LO = 5;        // [6:5]
  localparam int TAG_GEN = 7;
  localparam int TAG_EPOCH_LO = 8;          // [9:8]

  // LANE BEAT
  localparam int BEAT_DATA_LO = 0;          // [511:0]
  localparam int BEAT_SLOT_LO = 512;        // [516:512]
  localparam int BEAT_GEN = 517;
  localparam int BEAT_CHANNEL_LO = 518;     // [519:518]
  localparam int BEAT_INDEX_LO = 520;       // [521:520]
  localparam int BEAT_HOST_LO = 522;        // [523:522]
  localparam int BEAT_POISON = 524;
  localparam int BEAT_W = 525;

  // EGRESS BEAT
  localparam int EG_DATA_LO = 0;            // [511:0]
  localparam int EG_INDEX_LO = 512;         // [513:512]
  localparam int EG_CHUNK_LO = 514;         // [529:514]
  localparam int EG_DESC_LO = 530;          // [533:530]
  localparam int EG_POISON = 534;
  localparam int EG_W = 535;

  // RING PACKET WORD 0
  localparam logic [1:0] RING_CMD_READ = 2'b01;
  localparam logic [1:0] RING_CMD_WRITE = 2'b10;
  localparam logic [1:0] RING_CMD_RESPONSE = 2'b11;
  localparam int RING_ADDR_LO = 0;          // [15:0]
  localparam int RING_NODE_LO = 27;         // [29:27]
  localparam int RING_CMD_LO = 30;          // [31:30]

endpackage
