// Constants shared by the Maradi-OPN partition and top.
package opn_pkg;

  localparam int LINK_DEPTH = 10;  // entries per queue, credits per link
  localparam int VALUE_W = 64;
  localparam int TAG_W = 10;
  localparam int BANK_DEPTH = 64;  // entries per landing bank, credits per bank

  // DERIVED
  localparam int ENTRY_W = VALUE_W + TAG_W;
  localparam int LINK_COUNT_W = $clog2(LINK_DEPTH + 1);
  localparam int BANK_COUNT_W = $clog2(BANK_DEPTH + 1);

endpackage
