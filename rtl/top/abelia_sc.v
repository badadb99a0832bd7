// Top of the superclusterer: input stage, strip SRAMs, picker and streamer,
// sixteen road tiles in one chain, and the output side that turns the
// tiles' results into supercluster words.

module abelia_sc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [255:0] cl_data,
  input  wire         cl_valid,
  output wire         cl_ready,
  output wire [63:0]  sc_data,
  output wire         sc_valid,
  input  wire         sc_ready,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  // Reset tree
  wire        rst_port_n;
  wire        rst_local_n;
  wire [15:0] tile_rst_n;

  reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_port_n  (rst_port_n),
    .tile_rst_n  (tile_rst_n),
    .rst_local_n (rst_local_n)
  );

  // Input stage
  wire         half_available;
  wire         half_release;
  wire         release_half;
  wire         config_allowed;
  wire         segment_go;
  wire [139:0] word_data;
  wire [11:0]  word_strip;
  wire [3:0]   word_write;
  wire         collision_drop;
  wire         segment_end;
  wire [7:0]   end_tag;
  wire         config_write;
  wire [7:0]   config_address;
  wire [15:0]  config_data;

  cluster_input u_cluster_input (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .rst_port_n     (rst_port_n),
    .rst_tree_n     (tile_rst_n[0]),
    .scan_en        (scan_en),
    .cl_data        (cl_data),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .half_available (half_available),
    .half_release   (half_release),
    .config_allowed (config_allowed),
    .segment_go     (segment_go),
    .word_data      (word_data),
    .word_strip     (word_strip),
    .word_write     (word_write),
    .collision_drop (collision_drop),
    .segment_end    (segment_end),
    .end_tag        (end_tag),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data)
  );

  // Configuration
  wire [13:0]   threshold;
  wire [97:0]   bin_edges;
  wire [8:0]    eta_window;
  wire [1023:0] road_table;

  config_regs u_config_regs (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .scan_en    (scan_en),
    .write      (config_write),
    .address    (config_address),
    .data       (config_data),
    .threshold  (threshold),
    .bin_edges  (bin_edges),
    .eta_window (eta_window),
    .road_table (road_table)
  );

  // Strip writer
  wire [7:0]   ram_write_enable;
  wire [47:0]  ram_write_address;
  wire [511:0] ram_write_data;
  wire         queue_half;
  wire [559:0] head_data;
  wire [47:0]  head_count;
  wire         event_push;
  wire [7:0]   event_tag;
  wire         event_dropped;
  wire         event_half;

  strip_writer u_strip_writer (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .scan_en           (scan_en),
    .segment_go        (segment_go),
    .word_data         (word_data),
    .word_strip        (word_strip),
    .word_write        (word_write),
    .collision_drop    (collision_drop),
    .segment_end       (segment_end),
    .end_tag           (end_tag),
    .half_available    (half_available),
    .half_release      (half_release),
    .release_half      (release_half),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .head_half         (queue_half),
    .head_data         (head_data),
    .head_count        (head_count),
    .event_push        (event_push),
    .event_tag         (event_tag),
    .event_dropped     (event_dropped),
    .event_half        (event_half)
  );

  // Strip SRAMs
  wire [7:0]   ram_read_enable;
  wire [47:0]  ram_read_address;
  wire [511:0] ram_read_data;

  strip_ram u_strip_ram_0 (
    .clk           (clk),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[5:0]),
    .write_data    (ram_write_data[63:0]),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[5:0]),
    .read_data     (ram_read_data[63:0])
  );

  strip_ram u_strip_ram_1 (
    .clk           (clk),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[11:6]),
    .write_data    (ram_write_data[127:64]),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[11:6]),
    .read_data     (ram_read_data[127:64])
  );

  strip_ram u_strip_ram_2 (
    .clk           (clk),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[17:12]),
    .write_data    (ram_write_data[191:128]),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[17:12]),
    .read_data     (ram_read_data[191:128])
  );

  strip_ram u_strip_ram_3 (
    .clk           (clk),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[23:18]),
    .write_data    (ram_write_data[255:192]),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[23:18]),
    .read_data     (ram_read_data[255:192])
  );

  strip_ram u_strip_ram_4 (
    .clk           (clk),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[29:24]),
    .write_data    (ram_write_data[319:256]),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[29:24]),
    .read_data     (ram_read_data[319:256])
  );

  strip_ram u_strip_ram_5 (
    .clk           (clk),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[35:30]),
    .write_data    (ram_write_data[383:320]),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[35:30]),
    .read_data     (ram_read_data[383:320])
  );

  strip_ram u_strip_ram_6 (
    .clk           (clk),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[41:36]),
    .write_data    (ram_write_data[447:384]),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[41:36]),
    .read_data     (ram_read_data[447:384])
  );

  strip_ram u_strip_ram_7 (
    .clk           (clk),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[47:42]),
    .write_data    (ram_write_data[511:448]),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[47:42]),
    .read_data     (ram_read_data[511:448])
  );

  // Event slots
  wire       word_taken;
  wire [4:0] pick_count;
  wire [4:0] pick_count_next;
  wire       slot_start;
  wire       slot_half;
  wire       pick_active;
  wire       stream_active;
  wire [4:0] beat;
  wire       collect_push;
  wire [7:0] collect_tag;
  wire       collect_dropped;
  wire [4:0] collect_seeds;

  event_control u_event_control (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .event_push      (event_push),
    .event_tag       (event_tag),
    .event_dropped   (event_dropped),
    .event_half      (event_half),
    .word_taken      (word_taken),
    .pick_count      (pick_count),
    .pick_count_next (pick_count_next),
    .slot_start      (slot_start),
    .queue_half      (queue_half),
    .slot_half       (slot_half),
    .pick_active     (pick_active),
    .stream_active   (stream_active),
    .beat            (beat),
    .half_release    (half_release),
    .release_half    (release_half),
    .config_allowed  (config_allowed),
    .collect_push    (collect_push),
    .collect_tag     (collect_tag),
    .collect_dropped (collect_dropped),
    .collect_seeds   (collect_seeds)
  );

  // Seed picker
  wire [7:0]  pick_read_enable;
  wire [47:0] pick_read_address;
  wire [47:0] list_count;
  wire [39:0] picked_count;
  wire        seed_valid;
  wire [34:0] seed_data;
  wire [2:0]  seed_strip;
  wire [3:0]  seed_rank;

  seed_picker u_seed_picker (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .slot_half       (slot_half),
    .pick_active     (pick_active),
    .threshold       (threshold),
    .head_data       (head_data),
    .head_count      (head_count),
    .read_data       (ram_read_data),
    .read_enable     (pick_read_enable),
    .read_address    (pick_read_address),
    .list_count      (list_count),
    .picked_count    (picked_count),
    .pick_count      (pick_count),
    .pick_count_next (pick_count_next),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .seed_strip      (seed_strip),
    .seed_rank       (seed_rank)
  );

  // Satellite streamer, the head of the chain
  wire [1:0]   sat_kind_00;
  wire         sat_first_00;
  wire         sat_last_00;
  wire [7:0]   sat_valid_00;
  wire [7:0]   sat_seed_00;
  wire [7:0]   sat_claim_00;
  wire [279:0] sat_data_00;

  satellite_streamer u_satellite_streamer (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .scan_en           (scan_en),
    .stream_active     (stream_active),
    .beat              (beat),
    .slot_half         (slot_half),
    .list_count        (list_count),
    .picked_count      (picked_count),
    .pick_read_enable  (pick_read_enable),
    .pick_read_address (pick_read_address),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data),
    .seed_valid        (seed_valid),
    .seed_data         (seed_data),
    .seed_strip        (seed_strip),
    .seed_rank         (seed_rank),
    .bin_edges         (bin_edges),
    .eta_window        (eta_window),
    .road_table        (road_table),
    .sat_kind          (sat_kind_00),
    .sat_first         (sat_first_00),
    .sat_last          (sat_last_00),
    .sat_valid         (sat_valid_00),
    .sat_seed          (sat_seed_00),
    .sat_claim         (sat_claim_00),
    .sat_data          (sat_data_00)
  );

  // Tile chain
  wire [1:0]   sat_kind_01;
  wire         sat_first_01;
  wire         sat_last_01;
  wire [7:0]   sat_valid_01;
  wire [7:0]   sat_seed_01;
  wire [7:0]   sat_claim_01;
  wire [279:0] sat_data_01;
  wire [1:0]   sat_kind_02;
  wire         sat_first_02;
  wire         sat_last_02;
  wire [7:0]   sat_valid_02;
  wire [7:0]   sat_seed_02;
  wire [7:0]   sat_claim_02;
  wire [279:0] sat_data_02;
  wire [1:0]   sat_kind_03;
  wire         sat_first_03;
  wire         sat_last_03;
  wire [7:0]   sat_valid_03;
  wire [7:0]   sat_seed_03;
  wire [7:0]   sat_claim_03;
  wire [279:0] sat_data_03;
  wire [1:0]   sat_kind_04;
  wire         sat_first_04;
  wire         sat_last_04;
  wire [7:0]   sat_valid_04;
  wire [7:0]   sat_seed_04;
  wire [7:0]   sat_claim_04;
  wire [279:0] sat_data_04;
  wire [1:0]   sat_kind_05;
  wire         sat_first_05;
  wire         sat_last_05;
  wire [7:0]   sat_valid_05;
  wire [7:0]   sat_seed_05;
  wire [7:0]   sat_claim_05;
  wire [279:0] sat_data_05;
  wire [1:0]   sat_kind_06;
  wire         sat_first_06;
  wire         sat_last_06;
  wire [7:0]   sat_valid_06;
  wire [7:0]   sat_seed_06;
  wire [7:0]   sat_claim_06;
  wire [279:0] sat_data_06;
  wire [1:0]   sat_kind_07;
  wire         sat_first_07;
  wire         sat_last_07;
  wire [7:0]   sat_valid_07;
  wire [7:0]   sat_seed_07;
  wire [7:0]   sat_claim_07;
  wire [279:0] sat_data_07;
  wire [1:0]   sat_kind_08;
  wire         sat_first_08;
  wire         sat_last_08;
  wire [7:0]   sat_valid_08;
  wire [7:0]   sat_seed_08;
  wire [7:0]   sat_claim_08;
  wire [279:0] sat_data_08;
  wire [1:0]   sat_kind_09;
  wire         sat_first_09;
  wire         sat_last_09;
  wire [7:0]   sat_valid_09;
  wire [7:0]   sat_seed_09;
  wire [7:0]   sat_claim_09;
  wire [279:0] sat_data_09;
  wire [1:0]   sat_kind_10;
  wire         sat_first_10;
  wire         sat_last_10;
  wire [7:0]   sat_valid_10;
  wire [7:0]   sat_seed_10;
  wire [7:0]   sat_claim_10;
  wire [279:0] sat_data_10;
  wire [1:0]   sat_kind_11;
  wire         sat_first_11;
  wire         sat_last_11;
  wire [7:0]   sat_valid_11;
  wire [7:0]   sat_seed_11;
  wire [7:0]   sat_claim_11;
  wire [279:0] sat_data_11;
  wire [1:0]   sat_kind_12;
  wire         sat_first_12;
  wire         sat_last_12;
  wire [7:0]   sat_valid_12;
  wire [7:0]   sat_seed_12;
  wire [7:0]   sat_claim_12;
  wire [279:0] sat_data_12;
  wire [1:0]   sat_kind_13;
  wire         sat_first_13;
  wire         sat_last_13;
  wire [7:0]   sat_valid_13;
  wire [7:0]   sat_seed_13;
  wire [7:0]   sat_claim_13;
  wire [279:0] sat_data_13;
  wire [1:0]   sat_kind_14;
  wire         sat_first_14;
  wire         sat_last_14;
  wire [7:0]   sat_valid_14;
  wire [7:0]   sat_seed_14;
  wire [7:0]   sat_claim_14;
  wire [279:0] sat_data_14;
  wire [1:0]   sat_kind_15;
  wire         sat_first_15;
  wire         sat_last_15;
  wire [7:0]   sat_valid_15;
  wire [7:0]   sat_seed_15;
  wire [7:0]   sat_claim_15;
  wire [279:0] sat_data_15;
  wire         res_valid_01;
  wire [82:0]  res_data_01;
  wire         res_valid_02;
  wire [82:0]  res_data_02;
  wire         res_valid_03;
  wire [82:0]  res_data_03;
  wire         res_valid_04;
  wire [82:0]  res_data_04;
  wire         res_valid_05;
  wire [82:0]  res_data_05;
  wire         res_valid_06;
  wire [82:0]  res_data_06;
  wire         res_valid_07;
  wire [82:0]  res_data_07;
  wire         res_valid_08;
  wire [82:0]  res_data_08;
  wire         res_valid_09;
  wire [82:0]  res_data_09;
  wire         res_valid_10;
  wire [82:0]  res_data_10;
  wire         res_valid_11;
  wire [82:0]  res_data_11;
  wire         res_valid_12;
  wire [82:0]  res_data_12;
  wire         res_valid_13;
  wire [82:0]  res_data_13;
  wire         res_valid_14;
  wire [82:0]  res_data_14;
  wire         res_valid_15;
  wire [82:0]  res_data_15;
  wire         res_valid_16;
  wire [82:0]  res_data_16;
  wire [3:0]   scan_pair_0;
  wire [3:0]   scan_pair_1;
  wire [3:0]   scan_pair_2;
  wire [3:0]   scan_pair_3;
  wire [3:0]   scan_pair_4;
  wire [3:0]   scan_pair_5;
  wire [3:0]   scan_pair_6;
  wire [3:0]   scan_pair_7;

  road_tile u_tile_00 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_pair_0),
    .sat_in_kind   (sat_kind_00),
    .sat_in_first  (sat_first_00),
    .sat_in_last   (sat_last_00),
    .sat_in_valid  (sat_valid_00),
    .sat_in_seed   (sat_seed_00),
    .sat_in_claim  (sat_claim_00),
    .sat_in_data   (sat_data_00),
    .res_in_valid  (1'b0),
    .res_in_data   (83'd0),
    .sat_out_kind  (sat_kind_01),
    .sat_out_first (sat_first_01),
    .sat_out_last  (sat_last_01),
    .sat_out_valid (sat_valid_01),
    .sat_out_seed  (sat_seed_01),
    .sat_out_claim (sat_claim_01),
    .sat_out_data  (sat_data_01),
    .res_out_valid (res_valid_01),
    .res_out_data  (res_data_01)
  );

  road_tile u_tile_01 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_0),
    .scan_out      (scan_out[3:0]),
    .sat_in_kind   (sat_kind_01),
    .sat_in_first  (sat_first_01),
    .sat_in_last   (sat_last_01),
    .sat_in_valid  (sat_valid_01),
    .sat_in_seed   (sat_seed_01),
    .sat_in_claim  (sat_claim_01),
    .sat_in_data   (sat_data_01),
    .res_in_valid  (res_valid_01),
    .res_in_data   (res_data_01),
    .sat_out_kind  (sat_kind_02),
    .sat_out_first (sat_first_02),
    .sat_out_last  (sat_last_02),
    .sat_out_valid (sat_valid_02),
    .sat_out_seed  (sat_seed_02),
    .sat_out_claim (sat_claim_02),
    .sat_out_data  (sat_data_02),
    .res_out_valid (res_valid_02),
    .res_out_data  (res_data_02)
  );

  road_tile u_tile_02 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_pair_1),
    .sat_in_kind   (sat_kind_02),
    .sat_in_first  (sat_first_02),
    .sat_in_last   (sat_last_02),
    .sat_in_valid  (sat_valid_02),
    .sat_in_seed   (sat_seed_02),
    .sat_in_claim  (sat_claim_02),
    .sat_in_data   (sat_data_02),
    .res_in_valid  (res_valid_02),
    .res_in_data   (res_data_02),
    .sat_out_kind  (sat_kind_03),
    .sat_out_first (sat_first_03),
    .sat_out_last  (sat_last_03),
    .sat_out_valid (sat_valid_03),
    .sat_out_seed  (sat_seed_03),
    .sat_out_claim (sat_claim_03),
    .sat_out_data  (sat_data_03),
    .res_out_valid (res_valid_03),
    .res_out_data  (res_data_03)
  );

  road_tile u_tile_03 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_1),
    .scan_out      (scan_out[7:4]),
    .sat_in_kind   (sat_kind_03),
    .sat_in_first  (sat_first_03),
    .sat_in_last   (sat_last_03),
    .sat_in_valid  (sat_valid_03),
    .sat_in_seed   (sat_seed_03),
    .sat_in_claim  (sat_claim_03),
    .sat_in_data   (sat_data_03),
    .res_in_valid  (res_valid_03),
    .res_in_data   (res_data_03),
    .sat_out_kind  (sat_kind_04),
    .sat_out_first (sat_first_04),
    .sat_out_last  (sat_last_04),
    .sat_out_valid (sat_valid_04),
    .sat_out_seed  (sat_seed_04),
    .sat_out_claim (sat_claim_04),
    .sat_out_data  (sat_data_04),
    .res_out_valid (res_valid_04),
    .res_out_data  (res_data_04)
  );

  road_tile u_tile_04 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_pair_2),
    .sat_in_kind   (sat_kind_04),
    .sat_in_first  (sat_first_04),
    .sat_in_last   (sat_last_04),
    .sat_in_valid  (sat_valid_04),
    .sat_in_seed   (sat_seed_04),
    .sat_in_claim  (sat_claim_04),
    .sat_in_data   (sat_data_04),
    .res_in_valid  (res_valid_04),
    .res_in_data   (res_data_04),
    .sat_out_kind  (sat_kind_05),
    .sat_out_first (sat_first_05),
    .sat_out_last  (sat_last_05),
    .sat_out_valid (sat_valid_05),
    .sat_out_seed  (sat_seed_05),
    .sat_out_claim (sat_claim_05),
    .sat_out_data  (sat_data_05),
    .res_out_valid (res_valid_05),
    .res_out_data  (res_data_05)
  );

  road_tile u_tile_05 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_2),
    .scan_out      (scan_out[11:8]),
    .sat_in_kind   (sat_kind_05),
    .sat_in_first  (sat_first_05),
    .sat_in_last   (sat_last_05),
    .sat_in_valid  (sat_valid_05),
    .sat_in_seed   (sat_seed_05),
    .sat_in_claim  (sat_claim_05),
    .sat_in_data   (sat_data_05),
    .res_in_valid  (res_valid_05),
    .res_in_data   (res_data_05),
    .sat_out_kind  (sat_kind_06),
    .sat_out_first (sat_first_06),
    .sat_out_last  (sat_last_06),
    .sat_out_valid (sat_valid_06),
    .sat_out_seed  (sat_seed_06),
    .sat_out_claim (sat_claim_06),
    .sat_out_data  (sat_data_06),
    .res_out_valid (res_valid_06),
    .res_out_data  (res_data_06)
  );

  road_tile u_tile_06 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_pair_3),
    .sat_in_kind   (sat_kind_06),
    .sat_in_first  (sat_first_06),
    .sat_in_last   (sat_last_06),
    .sat_in_valid  (sat_valid_06),
    .sat_in_seed   (sat_seed_06),
    .sat_in_claim  (sat_claim_06),
    .sat_in_data   (sat_data_06),
    .res_in_valid  (res_valid_06),
    .res_in_data   (res_data_06),
    .sat_out_kind  (sat_kind_07),
    .sat_out_first (sat_first_07),
    .sat_out_last  (sat_last_07),
    .sat_out_valid (sat_valid_07),
    .sat_out_seed  (sat_seed_07),
    .sat_out_claim (sat_claim_07),
    .sat_out_data  (sat_data_07),
    .res_out_valid (res_valid_07),
    .res_out_data  (res_data_07)
  );

  road_tile u_tile_07 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_3),
    .scan_out      (scan_out[15:12]),
    .sat_in_kind   (sat_kind_07),
    .sat_in_first  (sat_first_07),
    .sat_in_last   (sat_last_07),
    .sat_in_valid  (sat_valid_07),
    .sat_in_seed   (sat_seed_07),
    .sat_in_claim  (sat_claim_07),
    .sat_in_data   (sat_data_07),
    .res_in_valid  (res_valid_07),
    .res_in_data   (res_data_07),
    .sat_out_kind  (sat_kind_08),
    .sat_out_first (sat_first_08),
    .sat_out_last  (sat_last_08),
    .sat_out_valid (sat_valid_08),
    .sat_out_seed  (sat_seed_08),
    .sat_out_claim (sat_claim_08),
    .sat_out_data  (sat_data_08),
    .res_out_valid (res_valid_08),
    .res_out_data  (res_data_08)
  );

  road_tile u_tile_08 (
    .clk           (clk),
    .rst_n         (tile_rst_n[8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_pair_4),
    .sat_in_kind   (sat_kind_08),
    .sat_in_first  (sat_first_08),
    .sat_in_last   (sat_last_08),
    .sat_in_valid  (sat_valid_08),
    .sat_in_seed   (sat_seed_08),
    .sat_in_claim  (sat_claim_08),
    .sat_in_data   (sat_data_08),
    .res_in_valid  (res_valid_08),
    .res_in_data   (res_data_08),
    .sat_out_kind  (sat_kind_09),
    .sat_out_first (sat_first_09),
    .sat_out_last  (sat_last_09),
    .sat_out_valid (sat_valid_09),
    .sat_out_seed  (sat_seed_09),
    .sat_out_claim (sat_claim_09),
    .sat_out_data  (sat_data_09),
    .res_out_valid (res_valid_09),
    .res_out_data  (res_data_09)
  );

  road_tile u_tile_09 (
    .clk           (clk),
    .rst_n         (tile_rst_n[9]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_4),
    .scan_out      (scan_out[19:16]),
    .sat_in_kind   (sat_kind_09),
    .sat_in_first  (sat_first_09),
    .sat_in_last   (sat_last_09),
    .sat_in_valid  (sat_valid_09),
    .sat_in_seed   (sat_seed_09),
    .sat_in_claim  (sat_claim_09),
    .sat_in_data   (sat_data_09),
    .res_in_valid  (res_valid_09),
    .res_in_data   (res_data_09),
    .sat_out_kind  (sat_kind_10),
    .sat_out_first (sat_first_10),
    .sat_out_last  (sat_last_10),
    .sat_out_valid (sat_valid_10),
    .sat_out_seed  (sat_seed_10),
    .sat_out_claim (sat_claim_10),
    .sat_out_data  (sat_data_10),
    .res_out_valid (res_valid_10),
    .res_out_data  (res_data_10)
  );

  road_tile u_tile_10 (
    .clk           (clk),
    .rst_n         (tile_rst_n[10]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_pair_5),
    .sat_in_kind   (sat_kind_10),
    .sat_in_first  (sat_first_10),
    .sat_in_last   (sat_last_10),
    .sat_in_valid  (sat_valid_10),
    .sat_in_seed   (sat_seed_10),
    .sat_in_claim  (sat_claim_10),
    .sat_in_data   (sat_data_10),
    .res_in_valid  (res_valid_10),
    .res_in_data   (res_data_10),
    .sat_out_kind  (sat_kind_11),
    .sat_out_first (sat_first_11),
    .sat_out_last  (sat_last_11),
    .sat_out_valid (sat_valid_11),
    .sat_out_seed  (sat_seed_11),
    .sat_out_claim (sat_claim_11),
    .sat_out_data  (sat_data_11),
    .res_out_valid (res_valid_11),
    .res_out_data  (res_data_11)
  );

  road_tile u_tile_11 (
    .clk           (clk),
    .rst_n         (tile_rst_n[11]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_5),
    .scan_out      (scan_out[23:20]),
    .sat_in_kind   (sat_kind_11),
    .sat_in_first  (sat_first_11),
    .sat_in_last   (sat_last_11),
    .sat_in_valid  (sat_valid_11),
    .sat_in_seed   (sat_seed_11),
    .sat_in_claim  (sat_claim_11),
    .sat_in_data   (sat_data_11),
    .res_in_valid  (res_valid_11),
    .res_in_data   (res_data_11),
    .sat_out_kind  (sat_kind_12),
    .sat_out_first (sat_first_12),
    .sat_out_last  (sat_last_12),
    .sat_out_valid (sat_valid_12),
    .sat_out_seed  (sat_seed_12),
    .sat_out_claim (sat_claim_12),
    .sat_out_data  (sat_data_12),
    .res_out_valid (res_valid_12),
    .res_out_data  (res_data_12)
  );

  road_tile u_tile_12 (
    .clk           (clk),
    .rst_n         (tile_rst_n[12]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_pair_6),
    .sat_in_kind   (sat_kind_12),
    .sat_in_first  (sat_first_12),
    .sat_in_last   (sat_last_12),
    .sat_in_valid  (sat_valid_12),
    .sat_in_seed   (sat_seed_12),
    .sat_in_claim  (sat_claim_12),
    .sat_in_data   (sat_data_12),
    .res_in_valid  (res_valid_12),
    .res_in_data   (res_data_12),
    .sat_out_kind  (sat_kind_13),
    .sat_out_first (sat_first_13),
    .sat_out_last  (sat_last_13),
    .sat_out_valid (sat_valid_13),
    .sat_out_seed  (sat_seed_13),
    .sat_out_claim (sat_claim_13),
    .sat_out_data  (sat_data_13),
    .res_out_valid (res_valid_13),
    .res_out_data  (res_data_13)
  );

  road_tile u_tile_13 (
    .clk           (clk),
    .rst_n         (tile_rst_n[13]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_6),
    .scan_out      (scan_out[27:24]),
    .sat_in_kind   (sat_kind_13),
    .sat_in_first  (sat_first_13),
    .sat_in_last   (sat_last_13),
    .sat_in_valid  (sat_valid_13),
    .sat_in_seed   (sat_seed_13),
    .sat_in_claim  (sat_claim_13),
    .sat_in_data   (sat_data_13),
    .res_in_valid  (res_valid_13),
    .res_in_data   (res_data_13),
    .sat_out_kind  (sat_kind_14),
    .sat_out_first (sat_first_14),
    .sat_out_last  (sat_last_14),
    .sat_out_valid (sat_valid_14),
    .sat_out_seed  (sat_seed_14),
    .sat_out_claim (sat_claim_14),
    .sat_out_data  (sat_data_14),
    .res_out_valid (res_valid_14),
    .res_out_data  (res_data_14)
  );

  road_tile u_tile_14 (
    .clk           (clk),
    .rst_n         (tile_rst_n[14]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_pair_7),
    .sat_in_kind   (sat_kind_14),
    .sat_in_first  (sat_first_14),
    .sat_in_last   (sat_last_14),
    .sat_in_valid  (sat_valid_14),
    .sat_in_seed   (sat_seed_14),
    .sat_in_claim  (sat_claim_14),
    .sat_in_data   (sat_data_14),
    .res_in_valid  (res_valid_14),
    .res_in_data   (res_data_14),
    .sat_out_kind  (sat_kind_15),
    .sat_out_first (sat_first_15),
    .sat_out_last  (sat_last_15),
    .sat_out_valid (sat_valid_15),
    .sat_out_seed  (sat_seed_15),
    .sat_out_claim (sat_claim_15),
    .sat_out_data  (sat_data_15),
    .res_out_valid (res_valid_15),
    .res_out_data  (res_data_15)
  );

  road_tile u_tile_15 (
    .clk           (clk),
    .rst_n         (tile_rst_n[15]),
    .scan_en       (scan_en),
    .scan_in       (scan_pair_7),
    .scan_out      (scan_out[31:28]),
    .sat_in_kind   (sat_kind_15),
    .sat_in_first  (sat_first_15),
    .sat_in_last   (sat_last_15),
    .sat_in_valid  (sat_valid_15),
    .sat_in_seed   (sat_seed_15),
    .sat_in_claim  (sat_claim_15),
    .sat_in_data   (sat_data_15),
    .res_in_valid  (res_valid_15),
    .res_in_data   (res_data_15),
    .sat_out_kind  (),
    .sat_out_first (),
    .sat_out_last  (),
    .sat_out_valid (),
    .sat_out_seed  (),
    .sat_out_claim (),
    .sat_out_data  (),
    .res_out_valid (res_valid_16),
    .res_out_data  (res_data_16)
  );

  // The top's own chains are stitched in layout
  assign scan_out[39:32] = 8'd0;

  // Output side
  wire        record_valid;
  wire [82:0] record_data;
  wire        record_empty;
  wire        record_dropped;
  wire        record_last;
  wire [7:0]  record_tag;

  result_collector u_result_collector (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .res_valid      (res_valid_16),
    .res_data       (res_data_16),
    .event_push     (collect_push),
    .event_tag      (collect_tag),
    .event_dropped  (collect_dropped),
    .event_seeds    (collect_seeds),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_empty   (record_empty),
    .record_dropped (record_dropped),
    .record_last    (record_last),
    .record_tag     (record_tag)
  );

  wire        supercluster_valid;
  wire [63:0] supercluster_word;

  phi_divider u_phi_divider (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_empty   (record_empty),
    .record_dropped (record_dropped),
    .record_last    (record_last),
    .record_tag     (record_tag),
    .word_valid     (supercluster_valid),
    .word_data      (supercluster_word)
  );

  output_buffer u_output_buffer (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .word_valid (supercluster_valid),
    .word_data  (supercluster_word),
    .sc_data    (sc_data),
    .sc_valid   (sc_valid),
    .sc_ready   (sc_ready),
    .word_taken (word_taken)
  );

endmodule
