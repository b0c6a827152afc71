// Event map: four banks of 256 x 64 words shared by AHB-Lite and the preload
//
// Bank b holds events 8b to 8b + 7, at address 32 * (event mod 8) + word.
// An AHB-Lite read goes to the bank pins in its address phase and a write in
// its data phase. A read whose address phase meets a write's data phase on the
// same bank is held and made in the next cycle. The preload gets a bank only in
// cycles in which AHB-Lite leaves it free, and retries the same word otherwise.
// While the self-test owns a bank, writes to it are lost, reads return zero
// with their usual wait states, and the preload waits.
module mbf_event_map
  import mbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // AHB-Lite address phase, decoded by the slave
  input  logic              access_read,
  input  logic              access_write,
  input  logic [1:0]        access_bank,
  input  logic [7:0]        access_address,
  input  logic              access_half,
  input  logic [3:0]        access_lanes,
  input  logic [31:0]       write_data,

  // AHB-Lite read data, one cycle after the bank read
  output logic              read_valid,
  output logic [31:0]       read_data,

  // preload
  input  logic              preload_next_valid,
  input  logic [1:0]        preload_next_bank,
  input  logic [7:0]        preload_next_address,
  output logic              preload_grant,
  output logic [WORD_W-1:0] preload_data,

  // self-test
  input  logic                   scan_en,
  input  logic [3:0]             owned,
  input  logic [3:0]             bist_en,
  input  logic [3:0]             bist_enable,
  input  logic [3:0]             bist_write,
  input  logic [3:0]             bist_read,
  input  logic [3:0][7:0]        bist_addr,
  input  logic [3:0][WORD_W-1:0] bist_wdata,
  input  logic [3:0][WORD_W-1:0] bist_wmask,
  output logic [3:0][WORD_W-1:0] bank_data
);

  localparam int MAP_BANKS = 4;

  // Pin registers
  // These have no reset, so an assertion of rst_n in any phase cannot move a
  // pending write to another word. New transfers are still qualified with
  // rst_n, so nothing is captured while the fabric is held in reset.
  logic       held_write_q;
  logic       held_read_q;
  logic [1:0] held_bank_q;
  logic [7:0] held_address_q;
  logic       held_half_q;
  logic [7:0] held_bytes_q;
  logic       preload_valid_q;
  logic [1:0] preload_bank_q;
  logic [7:0] preload_address_q;

  // read data selects
  logic [2*MAP_BANKS-1:0] read_select_q;
  logic [MAP_BANKS-1:0]   preload_select_q;
  logic                   read_valid_q;

  // per-bank requests
  logic [MAP_BANKS-1:0] write_here;
  logic [MAP_BANKS-1:0] held_read_here;
  logic [MAP_BANKS-1:0] access_here;
  logic [MAP_BANKS-1:0] read_now_here;
  logic [MAP_BANKS-1:0] preload_here;
  logic [MAP_BANKS-1:0] busy;
  logic                 collision;

  // bank pins
  logic [MAP_BANKS-1:0] bank_enable;
  logic [MAP_BANKS-1:0] bank_write;
  logic [7:0]           bank_address [MAP_BANKS];
  logic [WORD_W-1:0]    bank_wdata;
  logic [WORD_W-1:0]    bank_mask;
  logic [WORD_W-1:0]    bank_rdata [MAP_BANKS];

  // requests for each bank
  always_comb begin
    for (int b = 0; b < MAP_BANKS; b++) begin
      write_here[b] = held_write_q & (held_bank_q == 2'(b));
      held_read_here[b] = held_read_q & (held_bank_q == 2'(b));
      access_here[b] = access_read & (access_bank == 2'(b));
      read_now_here[b] = access_here[b] & ~write_here[b];
      preload_here[b] = preload_valid_q & (preload_bank_q == 2'(b)) & ~owned[b];
      busy[b] = write_here[b] | held_read_here[b] | access_here[b];
    end
  end

  assign collision = |(access_here & write_here);
  assign preload_grant = |(preload_here & ~busy);

  // pin registers
  always_ff @(posedge clk) begin
    held_write_q <= access_write & rst_n;
    held_read_q <= collision & rst_n;
    if (access_read | access_write) begin
      held_bank_q <= access_bank;
      held_address_q <= access_address;
      held_half_q <= access_half;
      held_bytes_q <= access_half ? {access_lanes, 4'b0000} : {4'b0000, access_lanes};
    end
    preload_valid_q <= preload_next_valid;
    preload_bank_q <= preload_next_bank;
    preload_address_q <= preload_next_address;
  end

  // bank pins, AHB-Lite first
  always_comb begin
    for (int b = 0; b < MAP_BANKS; b++) begin
      bank_enable[b] = busy[b] | preload_here[b];
      bank_write[b] = write_here[b];
      if (write_here[b] | held_read_here[b]) begin
        bank_address[b] = held_address_q;
      end else if (access_here[b]) begin
        bank_address[b] = access_address;
      end else begin
        bank_address[b] = preload_address_q;
      end
    end
  end

  assign bank_wdata = {write_data, write_data};

  always_comb begin
    for (int i = 0; i < WORD_W; i++) begin
      bank_mask[i] = held_bytes_q[i / 8];
    end
  end

  // Read data selects
  // A read in an owned cycle still completes, with its select cleared so that
  // it returns zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_q <= '0;
      preload_select_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      for (int b = 0; b < MAP_BANKS; b++) begin
        read_select_q[2*b] <= ((read_now_here[b] & ~access_half) | (held_read_here[b] & ~held_half_q))
                              & ~owned[b];
        read_select_q[2*b+1] <= ((read_now_here[b] & access_half) | (held_read_here[b] & held_half_q))
                                & ~owned[b];
        preload_select_q[b] <= preload_here[b] & ~busy[b];
      end
      read_valid_q <= |(read_now_here | held_read_here);
    end
  end

  // read data, straight from the banks into the next register
  always_comb begin
    read_data = '0;
    preload_data = '0;
    for (int b = 0; b < MAP_BANKS; b++) begin
      read_data = read_data | (bank_rdata[b][31:0] & {32{read_select_q[2*b]}});
      read_data = read_data | (bank_rdata[b][63:32] & {32{read_select_q[2*b+1]}});
      preload_data = preload_data | (bank_rdata[b] & {WORD_W{preload_select_q[b]}});
    end
  end

  assign read_valid = read_valid_q;
  assign bank_data = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // banks
  mbf_sram_256x64 u_bank_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (bank_enable[0]),
    .owned       (owned[0]),
    .write       (bank_write[0]),
    .addr        (bank_address[0]),
    .wdata       (bank_wdata),
    .wmask       (bank_mask),
    .rdata       (bank_rdata[0]),
    .bist_en     (bist_en[0]),
    .bist_enable (bist_enable[0]),
    .bist_write  (bist_write[0]),
    .bist_read   (bist_read[0]),
    .bist_addr   (bist_addr[0]),
    .bist_wdata  (bist_wdata[0]),
    .bist_wmask  (bist_wmask[0])
  );

  mbf_sram_256x64 u_bank_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (bank_enable[1]),
    .owned       (owned[1]),
    .write       (bank_write[1]),
    .addr        (bank_address[1]),
    .wdata       (bank_wdata),
    .wmask       (bank_mask),
    .rdata       (bank_rdata[1]),
    .bist_en     (bist_en[1]),
    .bist_enable (bist_enable[1]),
    .bist_write  (bist_write[1]),
    .bist_read   (bist_read[1]),
    .bist_addr   (bist_addr[1]),
    .bist_wdata  (bist_wdata[1]),
    .bist_wmask  (bist_wmask[1])
  );

  mbf_sram_256x64 u_bank_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (bank_enable[2]),
    .owned       (owned[2]),
    .write       (bank_write[2]),
    .addr        (bank_address[2]),
    .wdata       (bank_wdata),
    .wmask       (bank_mask),
    .rdata       (bank_rdata[2]),
    .bist_en     (bist_en[2]),
    .bist_enable (bist_enable[2]),
    .bist_write  (bist_write[2]),
    .bist_read   (bist_read[2]),
    .bist_addr   (bist_addr[2]),
    .bist_wdata  (bist_wdata[2]),
    .bist_wmask  (bist_wmask[2])
  );

  mbf_sram_256x64 u_bank_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (bank_enable[3]),
    .owned       (owned[3]),
    .write       (bank_write[3]),
    .addr        (bank_address[3]),
    .wdata       (bank_wdata),
    .wmask       (bank_mask),
    .rdata       (bank_rdata[3]),
    .bist_en     (bist_en[3]),
    .bist_enable (bist_enable[3]),
    .bist_write  (bist_write[3]),
    .bist_read   (bist_read[3]),
    .bist_addr   (bist_addr[3]),
    .bist_wdata  (bist_wdata[3]),
    .bist_wmask  (bist_wmask[3])
  );

endmodule
