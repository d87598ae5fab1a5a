// Sizes and field widths shared by every unit of the flush engine.
package gpf_pkg;

  // HOSTS, BANKS AND CONTEXTS
  localparam int HOSTS = 4;
  localparam int BANKS = 4;
  localparam int DOMAINS_PER_HOST = 4;
  localparam int CONTEXTS = HOSTS * DOMAINS_PER_HOST;
  localparam int HOST_W = 2;
  localparam int DOMAIN_W = $clog2(DOMAINS_PER_HOST);
  localparam int DOMAIN_FIELD_W = 4;                    // pin field, whatever D is
  localparam int CTX_W = HOST_W + DOMAIN_W;

  // Live epochs per context: the largest power of two with 8*D*E <= 256, so that
  // two log records per live epoch fill the 256-word barrier log.
  localparam int EPOCHS = (DOMAINS_PER_HOST <= 4) ? 8 : (DOMAINS_PER_HOST <= 8) ? 4 : 2;
  localparam int EPOCH_W = $clog2(EPOCHS);

  // LINES AND BEATS
  localparam int ADDR_W = 46;                           // line address
  localparam int BEAT_W = 256;
  localparam int STRB_W = BEAT_W / 8;
  localparam int BEATS = 2;

  // BANK PARTITION
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int LINES = SETS * WAYS;
  localparam int SET_W = $clog2(SETS);
  localparam int WAY_W = $clog2(WAYS);
  localparam int LINE_W = $clog2(LINES);
  localparam int BANK_CREDITS = 4;                      // input line slots the top may fill ahead of xbar_credit

  // STAGING BUFFER AND MEDIA IDS
  localparam int SLOTS = 64;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int MEDIA_ID_W = SLOT_W + 1;               // generation bit above the slot
  localparam int COUNT_W = SLOT_W + 1;                  // one context can hold all 64 slots

  // MEMORY BIST
  localparam int BANK_MACROS = 7;
  localparam int TOP_MACROS = 3;
  localparam int MACROS = BANKS * BANK_MACROS + TOP_MACROS;

  // Address hash: the 46-bit line address folded by XOR into seven bits,
  // bank in the low two and set in the high five.
  function automatic logic [SET_W+1:0] addr_fold(input logic [ADDR_W-1:0] addr);
    logic [SET_W+1:0] fold;
    fold = '0;
    for (int chunk = 0; chunk * (SET_W + 2) < ADDR_W; chunk++) begin
      for (int bit_index = 0; bit_index < SET_W + 2; bit_index++) begin
        if (chunk * (SET_W + 2) + bit_index < ADDR_W) begin
          fold[bit_index] = fold[bit_index] ^ addr[chunk * (SET_W + 2) + bit_index];
        end
      end
    end
    return fold;
  endfunction

endpackage
