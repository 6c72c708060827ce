// ============================================================================
// dmi_decoder.sv : packet decoder and configuration sets
// ============================================================================
module dmi_decoder
  import dmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  write_gray,
  input  logic        acq_reset_core,
  input  logic [32:0] read_word,
  output logic [3:0]  read_gray,
  output logic [2:0]  read_addr,
  input  logic [1:0]  set_busy,
  output config_t     cfg0,
  output config_t     cfg1,
  output logic        frame_start,
  output logic        frame_parity,
  output logic        profile_write_req,
  output logic [7:0]  profile_write_addr,
  output logic [31:0] profile_write_data,
  input  logic        profile_write_ack,
  output logic        status_cfg_error
);

  // Valid bit positions
  localparam int VALID_GEOMETRY   = 0;
  localparam int VALID_VELOCITY   = 1;
  localparam int VALID_THRESHOLDS = 2;
  localparam int VALID_PROFILE    = 3;

  logic [3:0]  write_gray_sync;
  logic [3:0]  read_ptr;
  logic [3:0]  read_ptr_next;
  logic        fifo_empty;
  logic        pop;

  logic [32:0] word;
  logic        word_valid;
  logic        consume;
  logic        hold;
  logic [31:0] data;
  logic        last;

  logic [7:0]  count;
  logic [7:0]  packet_type;
  logic [7:0]  expected;
  logic        bad;
  logic [2:0][31:0] staged;
  logic [3:0]  header_shift;
  logic [15:0] header_start;

  logic        load_set;
  logic        copy_wait;
  logic        do_copy;
  logic        length_ok;
  logic        start_ok;
  logic        packet_error;

  config_t [1:0]   cfg;
  logic [1:0][3:0] valid;

  // Write pointer from the acquisition side
  dmi_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // FIFO read side, seen empty while the acquisition side is in reset
  assign fifo_empty    = acq_reset_core | (write_gray_sync == read_gray);
  assign pop           = ~fifo_empty & (~word_valid | consume);
  assign read_ptr_next = read_ptr + 4'd1;
  assign read_addr     = read_ptr[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (acq_reset_core) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Word register after the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word       <= '0;
      word_valid <= 1'b0;
    end else if (acq_reset_core) begin
      word_valid <= 1'b0;
    end else begin
      if (pop) begin
        word <= read_word;
      end
      if (pop) begin
        word_valid <= 1'b1;
      end else if (consume) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign data    = word[31:0];
  assign last    = word[32];
  // A pending profile write holds the next word until the cycle after its
  // acknowledge, so the solver's read slot does not reach the FIFO pointer
  assign hold    = copy_wait | profile_write_req;
  assign consume = word_valid & ~hold;

  // Packet length by type
  always_comb begin
    case (packet_type)
      PKT_GEOMETRY:   expected = 8'd5;
      PKT_VELOCITY:   expected = 8'd2;
      PKT_THRESHOLDS: expected = 8'd3;
      PKT_PROFILE:    expected = 8'd129;
      PKT_CONTROL:    expected = 8'd2;
      default:        expected = 8'd0;
    endcase
  end

  assign length_ok    = consume & last & (count != 8'd0) & ~bad & (count + 8'd1 == expected);
  assign packet_error = consume & last & ~length_ok;
  assign start_ok     = length_ok & (packet_type == PKT_CONTROL) & data[0] & (&valid[load_set]);

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      bad   <= 1'b0;
    end else if (acq_reset_core) begin
      count <= '0;
      bad   <= 1'b0;
    end else if (consume) begin
      if (last) begin
        count <= '0;
        bad   <= 1'b0;
      end else if (count != 8'hff) begin
        count <= count + 8'd1;
      end

      if (count == 8'd0) begin
        case (data[31:24])
          PKT_GEOMETRY, PKT_VELOCITY, PKT_THRESHOLDS, PKT_CONTROL: bad <= 1'b0;
          PKT_PROFILE: bad <= ~last & ((data[19:16] < 4'd4) | (data[19:16] > 4'd9));
          default:     bad <= ~last;
        endcase
      end
    end
  end

  // Header fields and staged words follow the word register without waiting
  // for it to be consumed, since a held word only loads the same value again.
  // This keeps the hold off their enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_type  <= '0;
      header_shift <= '0;
      header_start <= '0;
      for (int i = 0; i < 3; i++) begin
        staged[i] <= '0;
      end
    end else if (word_valid & ~acq_reset_core) begin
      if (count == 8'd0) begin
        packet_type  <= data[31:24];
        header_shift <= data[19:16];
        header_start <= data[15:0];
      end else if (count <= 8'd3) begin
        staged[count[1:0] - 2'd1] <= data;
      end
    end
  end

  // Profile writes, one outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_write_req  <= 1'b0;
      profile_write_addr <= '0;
      profile_write_data <= '0;
    end else if (acq_reset_core) begin
      profile_write_req <= 1'b0;
    end else begin
      if (consume & (count != 8'd0) & (count <= 8'd128) & (packet_type == PKT_PROFILE) & ~bad) begin
        profile_write_req  <= 1'b1;
        profile_write_addr <= {load_set, count[6:0] - 7'd1};
        profile_write_data <= data;
      end else if (profile_write_ack) begin
        profile_write_req <= 1'b0;
      end
    end
  end

  // Frame launch and copy into the other set once it is free
  assign do_copy = copy_wait & ~set_busy[~load_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_set     <= 1'b0;
      copy_wait    <= 1'b0;
      frame_start  <= 1'b0;
      frame_parity <= 1'b0;
    end else begin
      frame_start <= start_ok;
      if (start_ok) begin
        frame_parity <= load_set;
        copy_wait    <= 1'b1;
      end else if (do_copy) begin
        copy_wait <= 1'b0;
        load_set  <= ~load_set;
      end
    end
  end

  // Sticky error flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_cfg_error <= 1'b0;
    end else if (packet_error | (length_ok & (packet_type == PKT_CONTROL) & data[0] & ~start_ok)) begin
      status_cfg_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Configuration sets
  // ==========================================================================
  // Loads are registered and applied one cycle after the packet's last word,
  // from the staged words and a copy of that word. Each group of fields has
  // its own clock gate whose enable is one of these registers, so no decode
  // reaches the set's flops. While a copy waits no word is consumed, so a
  // set's flops take either a packet or the other set, selected by copying.
  logic [31:0] last_data;
  logic        copying;
  logic [1:0]  load_geometry;
  logic [1:0]  load_velocity;
  logic [1:0]  load_thresholds;
  logic [1:0]  load_header;
  logic [1:0]  load_profile;
  logic [1:0]  load_stress;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_data       <= '0;
      copying         <= 1'b0;
      load_geometry   <= '0;
      load_velocity   <= '0;
      load_thresholds <= '0;
      load_header     <= '0;
      load_profile    <= '0;
      load_stress     <= '0;
    end else begin
      if (word_valid) begin
        last_data <= data;
      end
      copying <= do_copy;
      for (int s = 0; s < 2; s++) begin
        load_geometry[s]   <= (load_set == s[0]) & length_ok & (packet_type == PKT_GEOMETRY);
        load_velocity[s]   <= (load_set == s[0]) & length_ok & (packet_type == PKT_VELOCITY);
        load_thresholds[s] <= (load_set == s[0]) & length_ok & (packet_type == PKT_THRESHOLDS);
        load_profile[s]    <= (load_set == s[0]) & length_ok & (packet_type == PKT_PROFILE);
        load_header[s]     <= (load_set == s[0]) & consume & (count == 8'd1) & (packet_type == PKT_PROFILE) & ~bad;
        load_stress[s]     <= (load_set == s[0]) & start_ok;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    localparam int OTHER = 1 - s;

    // The copy goes into the set that has just become the load set
    logic copy_here;
    logic geometry_clk;
    logic velocity_clk;
    logic thresholds_clk;
    logic header_clk;

    assign copy_here = copying & (load_set == s[0]);

    dmi_clock_gate u_geometry_gate (
      .clk         (clk),
      .enable      (load_geometry[s] | copy_here),
      .test_enable (scan_en),
      .gated_clk   (geometry_clk)
    );

    dmi_clock_gate u_velocity_gate (
      .clk         (clk),
      .enable      (load_velocity[s] | copy_here),
      .test_enable (scan_en),
      .gated_clk   (velocity_clk)
    );

    dmi_clock_gate u_thresholds_gate (
      .clk         (clk),
      .enable      (load_thresholds[s] | copy_here),
      .test_enable (scan_en),
      .gated_clk   (thresholds_clk)
    );

    dmi_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (load_header[s] | copy_here),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    logic [127:0] geometry;
    logic [31:0]  velocity;
    logic [43:0]  thresholds;
    logic [19:0]  header;
    logic         stress;

    assign cfg[s] = {geometry, velocity, thresholds, header, stress};

    // Geometry
    always_ff @(posedge geometry_clk or negedge rst_n) begin
      if (!rst_n) begin
        geometry <= '0;
      end else if (copying) begin
        geometry <= {cfg[OTHER].x0, cfg[OTHER].z0, cfg[OTHER].step_x, cfg[OTHER].step_z,
                     cfg[OTHER].origin_x, cfg[OTHER].origin_z, cfg[OTHER].pitch, cfg[OTHER].z_ref};
      end else begin
        geometry <= {staged[0][15:0], staged[0][31:16], staged[1][15:0], staged[1][31:16],
                     staged[2][15:0], staged[2][31:16], last_data[15:0], last_data[31:16]};
      end
    end

    // Velocities
    always_ff @(posedge velocity_clk or negedge rst_n) begin
      if (!rst_n) begin
        velocity <= '0;
      end else if (copying) begin
        velocity <= {cfg[OTHER].slowness_wedge, cfg[OTHER].slowness_part};
      end else begin
        velocity <= {last_data[15:0], last_data[31:16]};
      end
    end

    // Thresholds
    always_ff @(posedge thresholds_clk or negedge rst_n) begin
      if (!rst_n) begin
        thresholds <= '0;
      end else if (copying) begin
        thresholds <= {cfg[OTHER].flag_threshold, cfg[OTHER].tolerance, cfg[OTHER].iteration_cap, cfg[OTHER].seed_min};
      end else begin
        thresholds <= {staged[0][15:0], staged[0][23:16], staged[0][27:24], last_data[15:0]};
      end
    end

    // Profile header
    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header <= '0;
      end else if (copying) begin
        header <= {cfg[OTHER].segment_shift, cfg[OTHER].x_start};
      end else begin
        header <= {header_shift, header_start};
      end
    end

    // Stress bit and valid bits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stress   <= 1'b0;
        valid[s] <= '0;
      end else if (copy_here) begin
        stress   <= cfg[OTHER].stress;
        valid[s] <= {1'b0, valid[OTHER][2:0]};
      end else begin
        if (load_stress[s]) begin
          stress <= last_data[1];
        end
        if (load_geometry[s]) begin
          valid[s][VALID_GEOMETRY] <= 1'b1;
        end
        if (load_velocity[s]) begin
          valid[s][VALID_VELOCITY] <= 1'b1;
        end
        if (load_thresholds[s]) begin
          valid[s][VALID_THRESHOLDS] <= 1'b1;
        end
        if (load_profile[s]) begin
          valid[s][VALID_PROFILE] <= 1'b1;
        end else if (load_header[s]) begin
          valid[s][VALID_PROFILE] <= 1'b0;
        end
      end
    end
  end

  assign cfg0 = cfg[0];
  assign cfg1 = cfg[1];

endmodule
