// SPI register port in mode 0, oversampled by core_clk through two-stage
// synchronizers. Rising edges of the synchronized SCK shift MOSI into the 40-bit
// frame, and falling edges shift the read value out on MISO. The read value is
// taken once the command byte is in, and a write lands when the 40th bit arrives,
// so a shorter frame changes nothing.
// Release 2.1: CONTROL bit 3, SAS_START, holds nexus recovery after rst_n_i until
// software sets it, by writing 1 to it or to SAS_RESET or CORE_RESET.
module spi_regs #(
  parameter int DISCARD_SOURCES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic [2:0]   soft_req,
  output logic         sas_start,
  input  logic [2:0]   soft_active,
  input  logic [2:0]   group_in_reset,
  input  logic [7:0]   recovery,
  input  logic         dout_bound,
  input  logic         din_bound,
  input  logic [6:0]   slots_used,
  input  logic         bist_done,
  input  logic [10:0]  bist_fail,
  output logic [23:0]  own_addr,
  output logic [191:0] target_addr,
  input  logic         ev_cmd,
  input  logic         ev_tsf,
  input  logic         ev_crc,
  input  logic [DISCARD_SOURCES-1:0] ev_discard,
  input  logic [7:0]   wready_latency
);

  localparam logic [31:0] CHIP_ID = 32'h4252_4701;
  localparam logic [5:0] COMMAND_BITS = 6'd8;
  localparam logic [5:0] FRAME_BITS = 6'd40;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_BIST = 7'h03;
  localparam logic [6:0] ADDR_OWN = 7'h04;
  localparam logic [6:0] ADDR_CMD_COUNT = 7'h10;
  localparam logic [6:0] ADDR_TSF_COUNT = 7'h11;
  localparam logic [6:0] ADDR_CRC_COUNT = 7'h12;
  localparam logic [6:0] ADDR_DISCARD_COUNT = 7'h13;
  localparam logic [6:0] ADDR_WREADY_LATENCY = 7'h14;

  logic        sck;
  logic        cs_n;
  logic        mosi;
  logic        sck_last;
  logic        sck_rise;
  logic        sck_fall;
  logic [5:0]  bit_count;
  logic [39:0] frame;
  logic        command_in;
  logic        frame_in;
  logic        reading;
  logic [31:0] read_shift;
  logic [31:0] read_value;
  logic        miso;
  logic [6:0]  address;
  logic        write_strobe;
  logic [23:0] write_data;

  logic [23:0] own;
  logic [23:0] target [8];
  logic [31:0] cmd_count;
  logic [31:0] tsf_count;
  logic [31:0] crc_count;
  logic [31:0] discard_count;
  logic [2:0]  soft_pulse;
  logic        sas_start_bit;
  logic [31:0] discards;

  // Pad synchronizers
  sync_bit u_sck_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_sck),
    .q    (sck)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_n)
  );

  sync_bit u_mosi_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_mosi),
    .q    (mosi)
  );

  // SCK edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last <= 1'b0;
    end else begin
      sck_last <= sck;
    end
  end

  assign sck_rise = sck & ~sck_last & ~cs_n;
  assign sck_fall = ~sck & sck_last & ~cs_n;

  // Frame shift in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count  <= '0;
      frame      <= '0;
      command_in <= 1'b0;
      frame_in   <= 1'b0;
    end else begin
      command_in <= sck_rise & (bit_count == COMMAND_BITS - 1'b1);
      frame_in   <= sck_rise & (bit_count == FRAME_BITS - 1'b1);
      if (cs_n) begin
        bit_count <= '0;
      end else if (sck_rise & (bit_count != FRAME_BITS)) begin
        bit_count <= bit_count + 1'b1;
        frame     <= {frame[38:0], mosi};
      end
    end
  end

  // The command byte is at the bottom of the frame after 8 bits and at the top
  // after 40, so reads and writes share one address decode
  assign address      = command_in ? frame[6:0] : frame[38:32];
  assign write_strobe = frame_in & frame[39];
  assign write_data   = frame[23:0];

  // Read data out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_shift <= '0;
      miso       <= 1'b0;
    end else if (cs_n) begin
      reading <= 1'b0;
      miso    <= 1'b0;
    end else begin
      if (command_in) begin
        reading    <= ~frame[7];
        read_shift <= read_value;
      end
      if (sck_fall) begin
        miso <= reading & (bit_count >= COMMAND_BITS) & (bit_count < FRAME_BITS) & read_shift[31];
      end
      if (sck_fall & reading) begin
        read_shift <= {read_shift[30:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso;

  // Register read mux
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: begin
        read_value[2:0] = soft_active;
        read_value[3]   = sas_start_bit;
      end
      ADDR_STATUS: begin
        read_value[2:0]   = group_in_reset;
        read_value[15:8]  = recovery;
        read_value[16]    = dout_bound;
        read_value[17]    = din_bound;
        read_value[30:24] = slots_used;
      end
      ADDR_BIST: begin
        read_value[0]     = bist_done;
        read_value[1]     = |bist_fail;
        read_value[26:16] = bist_fail;
      end
      ADDR_OWN: read_value[23:0] = own;
      ADDR_CMD_COUNT: read_value = cmd_count;
      ADDR_TSF_COUNT: read_value = tsf_count;
      ADDR_CRC_COUNT: read_value = crc_count;
      ADDR_DISCARD_COUNT: read_value = discard_count;
      ADDR_WREADY_LATENCY: read_value[7:0] = wready_latency;
      default: begin
        if (address[6:3] == 4'h1) begin
          read_value[23:0] = target[address[2:0]];
        end
      end
    endcase
  end

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own        <= '0;
      soft_pulse <= '0;
      for (int index = 0; index < 8; index++) begin
        target[index] <= '0;
      end
    end else begin
      soft_pulse <= '0;
      if (write_strobe & (address == ADDR_CONTROL)) begin
        soft_pulse <= write_data[2:0];
      end
      if (write_strobe & (address == ADDR_OWN)) begin
        own <= write_data[23:0];
      end
      if (write_strobe & (address[6:3] == 4'h1)) begin
        target[address[2:0]] <= write_data[23:0];
      end
    end
  end

  // SAS_START: set by a write of 1 to bit 3, SAS_RESET (bit 1) or CORE_RESET (bit 2);
  // writing 0 has no effect, and only rst_n_i clears it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sas_start_bit <= 1'b0;
    end else if (write_strobe & (address == ADDR_CONTROL) & (|write_data[3:1])) begin
      sas_start_bit <= 1'b1;
    end
  end

  assign soft_req  = soft_pulse;
  assign sas_start = sas_start_bit;
  assign own_addr = own;

  for (genvar index = 0; index < 8; index++) begin : g_target
    assign target_addr[24*index +: 24] = target[index];
  end

  // Event counters, cleared by rst_n_i alone
  always_comb begin
    discards = '0;
    for (int index = 0; index < DISCARD_SOURCES; index++) begin
      discards = discards + 32'(ev_discard[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_count     <= '0;
      tsf_count     <= '0;
      crc_count     <= '0;
      discard_count <= '0;
    end else begin
      cmd_count     <= cmd_count + 32'(ev_cmd);
      tsf_count     <= tsf_count + 32'(ev_tsf);
      crc_count     <= crc_count + 32'(ev_crc);
      discard_count <= discard_count + discards;
    end
  end

endmodule
