// Elvas-RC shared constants

package rc_pkg;

  // address split
  localparam int BANKS = 4;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 22;
  localparam int WAYS = 4;
  localparam int SECTORS = 4;
  localparam int SECTOR_BITS = 256;

  // request fields
  localparam int REF_BITS = 4;
  localparam int COORD_BITS = 13;
  localparam int SIZE_BITS = 4;
  localparam int RTAG_BITS = 8;

  // metadata cache
  localparam int META_SET_BITS = 6;
  localparam int META_TAG_BITS = 18;

  // AXI read master
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_ID_BITS = 13;
  localparam int AXI_DATA_BITS = 256;

  // credits held by each sender at reset
  localparam int LK_CREDITS = 4;
  // A far bank's response credit loop is five cycles, six when its beats
  // straddle the output's beats, so six credits keep a beat every cycle.
  localparam int RSP_CREDITS = 6;
  localparam int FR_CREDITS = 4;
  localparam int GRP_CREDITS = 8;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS = 28;
  localparam int FRONT_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 63;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + FRONT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // BIST instance numbering
  localparam int BANK_SRAMS = 12;
  localparam int FRONT_SRAMS = 4;
  localparam int SRAM_COUNT = BANKS * BANK_SRAMS + FRONT_SRAMS;

endpackage
