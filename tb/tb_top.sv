// Self-checking top-level testbench of board_top, driven by the reference model's files.
`timescale 1ns/1fs
`include "tb_paths.svh"

module tb_top #(
  parameter bit IMAGE_FALLBACK = 1'b0     // image type of the board under test
);

  import board_pkg::*;
  import tb_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit(input int code);
`define TB_EXIT(code) tb_exit(code)
`else
`define TB_EXIT(code) $tb_exit(code)
`endif

  // PINS
  wire  [27:0] link_rx_p;
  wire  [8:0]  msg_tx_p;
  wire  [1:0]  ro_tx_p;
  logic        ttc_clk    = 1'b0;
  logic        osc_clk    = 1'b0;
  logic [3:0]  ttc_cmd    = 4'h0;
  logic [3:0]  board_addr = 4'h3;
  wire  [3:0]  led;
  logic        eth_clk125 = 1'b0;
  logic        eth_rxc    = 1'b0;
  wire  [3:0]  eth_rxd;
  wire         eth_rx_ctl;
  wire         eth_txc;
  wire  [3:0]  eth_txd;
  wire         eth_tx_ctl;
  wire         eth_mdc;
  wire         eth_mdio;
  wire         eth_rst_n;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wp_n;
  wire         flash_hold_n;

  // A synthesized netlist has its parameters resolved and takes none.
`ifdef TB_NETLIST
  board_top dut (
`else
  board_top #(.IMAGE_FALLBACK(IMAGE_FALLBACK)) dut (
`endif
    .link_rx_p    (link_rx_p),
    .msg_tx_p     (msg_tx_p),
    .ro_tx_p      (ro_tx_p),
    .ttc_clk      (ttc_clk),
    .osc_clk      (osc_clk),
    .ttc_cmd      (ttc_cmd),
    .board_addr   (board_addr),
    .led          (led),
    .eth_clk125   (eth_clk125),
    .eth_rxc      (eth_rxc),
    .eth_rxd      (eth_rxd),
    .eth_rx_ctl   (eth_rx_ctl),
    .eth_txc      (eth_txc),
    .eth_txd      (eth_txd),
    .eth_tx_ctl   (eth_tx_ctl),
    .eth_mdc      (eth_mdc),
    .eth_mdio     (eth_mdio),
    .eth_rst_n    (eth_rst_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n)
  );

  for (genvar pair = 0; pair < 2 * NUM_LINKS; pair++) begin : g_tx
    pair_tx #(.LINK(pair / 2), .PAIR(pair % 2)) u_tx (.pin(link_rx_p[pair]));
  end

  message_rx u_rx (.pins(msg_tx_p));

  readout_rx u_readout (.pins(ro_tx_p));

  // LINK EYES
  // Each pair gets an insertion offset in its DELAYF, one value a side, and
  // its trained tap is checked against the eye at every lock of its link.
  bit     eye_check;
  bit     options_read;
  longint insertion_fs [2];              // left, right
  int     eye_checks [NUM_LINKS][2];

`ifndef TB_NO_LINK_EYES
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_eye
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      localparam int SIDE = link < LINKS_PER_SIDE ? 0 : 1;

      link_eye #(.LINK(link), .PAIR(pair)) u_eye (
        .enabled(eye_check), .insertion_fs(insertion_fs[SIDE]), .pin(link_rx_p[2 * link + pair]),
        .sample_clk(dut.g_link[link].edge_clk), .locked(dut.link_locked[link]),
        .tap(dut.g_link[link].u_link_io.g_pair[pair].u_delay.tap),
        .status_tap(dut.link_status[link][8 * pair + 14 -: 7]),
        .start_step(dut.g_link[link].u_link.g_pair[pair].u_pair.found_step), .checks(eye_checks[link][pair])
      );

      initial begin
        wait (options_read);
        dut.g_link[link].u_link_io.g_pair[pair].u_delay.insertion_fs = insertion_fs[SIDE];
      end
    end
  end
`endif

  // SPI FLASH
  // The flash clock has no pin of board_top, so it is taken from the MCLK net
  // of the USRMCLK model. The netlist run has no such net and leaves the
  // model out with TB_NO_FLASH_MODEL.
`ifndef TB_NO_FLASH_MODEL
  wire flash_sck = `TB_FLASH_CLK;
  wire flash_data;

  flash_model #(.STOP_ON_ERROR(1'b0)) u_flash_model (
    .sck    (flash_sck),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n),
    .miso   (flash_data)
  );

  // A released MISO reads 0, so no unknown value enters the controller.
  assign flash_miso = flash_data === 1'b1;
`else
  assign flash_miso = 1'b0;
`endif

  eth_host u_eth (
    .txc    (eth_txc),
    .txd    (eth_txd),
    .tx_ctl (eth_tx_ctl),
    .rxc    (eth_rxc),
    .rxd    (eth_rxd),
    .rx_ctl (eth_rx_ctl)
  );

  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1e6);
  endfunction

  task automatic wait_until(longint target_fs);
    real delay;
    longint now;
    now = now_fs();
    if (target_fs > now) begin
      delay = real'(target_fs - now) * 1e-6;
      #(delay);
    end
  endtask

  function automatic longint current_crossing();
    longint n;
    n = nearest_crossing(now_fs());
    if (timeline_fs(n) > now_fs()) n--;
    return n;
  endfunction

  function automatic string ps_text(longint time_fs);
    longint magnitude;
    string  sign;
    sign = time_fs < 0 ? "-" : "";
    magnitude = time_fs < 0 ? -time_fs : time_fs;
    return $sformatf("%s%0d.%03d", sign, magnitude / 1000, magnitude % 1000);
  endfunction

  // SETTINGS
  bit              use_eth;          // register access over Ethernet
  bit              readout_check;
  bit              message_check;
  bit              phase_watch;      // core_phase_ok of the board judges the readout
  longint          eth_tests_at = -1;
  longint          flash_tests_at = -1;
  int              eth_resolved = 0;
  longint unsigned seed;
  string           stimulus_dir;
  string           output_dir;
  real             osc_ppm;
  int              tail;
  int              xcheck_from;
  bit              verbose;

  // SCENARIO TABLES
  byte          expected_kind [];
  logic [125:0] expected_message [];
  int           alternative_first [];
  int           alternative_count [];
  logic [125:0] alternatives [$];
  int           expected_lines;
  longint       expected_first;
  longint       expected_last;

  longint       ppm_crossing [$];
  real          ppm_value [$];
  longint       commission_end;
  longint       stop_crossing [$];
  longint       stop_fraction_fs [$];
  longint       start_crossing [$];

  longint       counter_crossing [$];
  logic [19:0]  counter_address [$];
  logic [31:0]  counter_low [$];
  logic [31:0]  counter_high [$];
  string        counter_name [$];

  // Reset and ttc events, for the latency check after each of them
  longint       disturbance_crossing [$];
  string        disturbance_name [$];

  // Injected word errors, by link and kind (parity, type, bcid)
  int           injected_count [NUM_LINKS][3];
  longint       injected_last [NUM_LINKS];
  bit           link_disturbed [NUM_LINKS];

  // Host sequence
  localparam int ITEM_RESET_CORE    = 0;
  localparam int ITEM_RESET_FRAME_L = 1;
  localparam int ITEM_RESET_FRAME_R = 2;
  localparam int ITEM_SNAPSHOT      = 3;
  localparam int ITEM_WRITE         = 4;
  localparam int ITEM_WAIT_LOCK     = 5;
  localparam int ITEM_COMMISSION    = 6;
  localparam int ITEM_COUNTERS      = 7;
  localparam int ITEM_FALLBACK      = 8;
  localparam int ITEM_READ          = 9;
  localparam int ITEM_READERR       = 10;
  localparam int ITEM_ETH_TESTS     = 11;
  localparam int ITEM_FLASH_TESTS   = 12;
  localparam int ITEM_PLL_UNLOCK    = 13;
  localparam int ITEM_CLOCK_STOP    = 14;

  longint item_crossing [$];
  int     item_kind [$];
  longint item_a [$];
  longint item_b [$];
  longint item_fraction_fs [$];
  int     item_line [$];
  int     current_line;
  int     item_order [];

  bit     load_ok;

  task automatic load_error(string what);
    check(0, what);
    load_ok = 0;
  endtask

  function automatic int item_priority(int kind);
    if (kind <= ITEM_SNAPSHOT || kind == ITEM_PLL_UNLOCK || kind == ITEM_CLOCK_STOP) return 0;
    if (kind <= ITEM_COMMISSION || kind == ITEM_READ || kind == ITEM_READERR) return 1;
    return 2;
  endfunction

  function automatic bit register_line(int kind);
    return (kind >= ITEM_WRITE && kind <= ITEM_COMMISSION) || kind == ITEM_READ || kind == ITEM_READERR;
  endfunction

  task automatic add_item(longint crossing, int kind, longint a, longint b, longint fraction_fs);
    item_crossing.push_back(crossing);
    item_kind.push_back(kind);
    item_a.push_back(a);
    item_b.push_back(b);
    item_fraction_fs.push_back(fraction_fs);
    item_line.push_back(current_line);
  endtask

  // STIMULUS FILES
  task automatic open_file(string name, output int fd);
    fd = $fopen({stimulus_dir, "/", name}, "r");
    if (fd == 0) load_error($sformatf("cannot open %s/%s", stimulus_dir, name));
  endtask

  task automatic load_links();
    int          fd, line_number, code;
    string       line, field;
    logic [64:0] decimal;
    logic [128:0] hex;
    logic [31:0] value;
    logic [31:0] fields [$];

    open_file("links.hex", fd);
    if (fd == 0) return;
    crossings = 0;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      decimal = parse_decimal(tokens[0]);
      if (tokens.size() != NUM_LINKS + 1 || !decimal[64] || decimal[63:0] != crossings) begin
        load_error($sformatf("links.hex line %0d: expected crossing %0d and 14 fields", line_number, crossings));
        $fclose(fd);
        return;
      end
      for (int link = 0; link < NUM_LINKS; link++) begin
        field = tokens[link + 1];
        value = '0;
        if (field == "Z") begin
          value[FIELD_ZERO] = 1'b1;
        end else if (field.len() >= 1 && (field[0] == "P")) begin
          value[FIELD_PRBS] = 1'b1;
          if (field.len() > 1) begin
            hex = parse_hex(field.substr(1, field.len() - 1));
            if (!hex[128] || hex[127:28] != 0) begin
              load_error($sformatf("links.hex line %0d: bad PRBS field %s", line_number, field));
              $fclose(fd);
              return;
            end
            value[27:0] = hex[27:0];
          end
        end else begin
          hex = parse_hex(field);
          if (!hex[128] || field.len() != 7 || hex[127:28] != 0) begin
            load_error($sformatf("links.hex line %0d: bad word %s", line_number, field));
            $fclose(fd);
            return;
          end
          value[27:0] = hex[27:0];
        end
        fields.push_back(value);
      end
      crossings++;
    end
    $fclose(fd);
    if (crossings == 0) begin
      load_error("links.hex has no crossing");
      return;
    end
    link_field = new[crossings * NUM_LINKS];
    foreach (fields[i]) link_field[i] = fields[i];
  endtask

  task automatic load_ttc();
    int           fd, line_number, code, n;
    string        line;
    logic [64:0]  decimal;
    logic [128:0] hex;

    ttc_command = new[crossings];
    foreach (ttc_command[i]) ttc_command[i] = 4'h0;
    open_file("ttc.hex", fd);
    if (fd == 0) return;
    n = 0;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      decimal = parse_decimal(tokens[0]);
      hex = tokens.size() == 2 ? parse_hex(tokens[1]) : '0;
      if (tokens.size() != 2 || !decimal[64] || decimal[63:0] != n || !hex[128] || hex[127:4] != 0) begin
        load_error($sformatf("ttc.hex line %0d: expected crossing %0d and one digit", line_number, n));
        $fclose(fd);
        return;
      end
      if (n < crossings) ttc_command[n] = hex[3:0];
      n++;
    end
    $fclose(fd);
    if (n != crossings) load_error($sformatf("ttc.hex has %0d crossings, links.hex %0d", n, crossings));
  endtask

  task automatic load_delays();
    int          fd, line_number, code, link;
    string       line;
    logic [64:0] decimal;
    bit          seen [NUM_LINKS];
    real         skew, phase, drift, offset0, offset1;

    foreach (seen[i]) seen[i] = 0;
    open_file("delays.txt", fd);
    if (fd == 0) return;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      decimal = parse_decimal(tokens[0]);
      link = int'(decimal[63:0]);
      if (tokens.size() != 6 || !decimal[64] || link < 0 || link >= NUM_LINKS || seen[link] ||
          !is_real(tokens[1]) || !is_real(tokens[2]) || !is_real(tokens[3]) || !is_real(tokens[4]) ||
          !is_real(tokens[5])) begin
        load_error($sformatf("delays.txt line %0d: expected link skew phase drift offset0 offset1", line_number));
        $fclose(fd);
        return;
      end
      skew = tokens[1].atoreal();
      phase = tokens[2].atoreal();
      drift = tokens[3].atoreal();
      offset0 = tokens[4].atoreal();
      offset1 = tokens[5].atoreal();
      if (skew < 0.0 || skew > 4.0 || skew != real'(int'(skew)))
        load_error($sformatf("delays.txt line %0d: skew must be 0 to 4 crossings", line_number));
      seen[link] = 1;
      pair_base_ps[2 * link]     = skew * real'(CROSSING_FS) / 1000.0 + phase + offset0;
      pair_base_ps[2 * link + 1] = skew * real'(CROSSING_FS) / 1000.0 + phase + offset1;
      drift_ps[link] = drift;
      if (pair_base_ps[2 * link] < 0.0 || pair_base_ps[2 * link + 1] < 0.0)
        load_error($sformatf("delays.txt line %0d: negative delay", line_number));
    end
    $fclose(fd);
    foreach (seen[i]) if (!seen[i]) load_error($sformatf("delays.txt has no line for link %0d", i));
  endtask

  // A word error in events.txt is applied only when links.hex does not
  // already carry it, so the model may write the corrupted word itself.
  function automatic logic [7:0] field_bcid(longint n, int link);
    logic [31:0] field;
    field = link_field[n * NUM_LINKS + link];
    return {field[17:14], field[5:2]};
  endfunction

  function automatic bit plain_word(longint n, int link);
    logic [31:0] field;
    if (n < 0 || n >= crossings) return 0;
    field = link_field[n * NUM_LINKS + link];
    return !field[FIELD_ZERO] && !field[FIELD_PRBS];
  endfunction

  function automatic bit idle_content_ok(logic [27:0] word);
    if (word[SPD_BIT]) return 0;
    if (word[BCLO_LSB]) return word[E_MSB:E_LSB] == K_E && word[A_MSB:A_LSB] == K_A;
    return label_guards_ok(link_word_t'(word));
  endfunction

  function automatic bit bcid_follows(logic [7:0] previous, logic [7:0] next);
    return next == previous + 8'd1 || next == 8'd0;
  endfunction

  task automatic apply_error(longint n, int link, string kind, int line_number);
    logic [31:0] field;
    logic [27:0] word;
    int          index;
    bit          present;
    index = int'(n) * NUM_LINKS + link;
    if (!plain_word(n, link)) begin
      load_error($sformatf("events.txt line %0d: error on a Z or P crossing", line_number));
      return;
    end
    field = link_field[index];
    word = field[27:0];
    if (kind == "parity") begin
      present = ^word;
      if (!present) word = parity_error(word);
      injected_count[link][0]++;
    end else if (kind == "type") begin
      present = word[TYPE_MSB:TYPE_LSB] == TYPE_IDLE && !idle_content_ok(word);
      if (!present) word = type_error(word);
      injected_count[link][1]++;
    end else if (kind == "bcid") begin
      present = 0;
      if (plain_word(n - 1, link) && !bcid_follows(field_bcid(n - 1, link), word_bcid(word))) present = 1;
      if (plain_word(n + 1, link) && !bcid_follows(word_bcid(word), field_bcid(n + 1, link))) present = 1;
      if (!present) word = bcid_error(word);
      injected_count[link][2]++;
    end else begin
      load_error($sformatf("events.txt line %0d: unknown error kind %s", line_number, kind));
      return;
    end
    field[27:0] = word;
    link_field[index] = field;
    if (n > injected_last[link]) injected_last[link] = n;
  endtask

  task automatic load_events();
    int          fd, line_number, code, link;
    longint      n, fraction, length;
    string       line, what, word;
    logic [64:0] decimal, argument;
    longint      dead_crossing [$];
    longint      dead_fraction [$];

    open_file("events.txt", fd);
    if (fd == 0) return;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      decimal = parse_decimal(tokens[0]);
      n = decimal[63:0];
      if (tokens.size() < 2 || !decimal[64] || n < 0 || n >= crossings) begin
        load_error($sformatf("events.txt line %0d: expected a crossing inside the run and an event", line_number));
        continue;
      end
      what = tokens[1];
      argument = tokens.size() >= 3 ? parse_decimal(tokens[2]) : '0;
      fraction = random_below(CROSSING_FS);

      if (what == "reset" && tokens.size() >= 3 && tokens[2] == "core" && tokens.size() == 3) begin
        add_item(n, ITEM_RESET_CORE, 0, 0, fraction);
        disturbance_crossing.push_back(n);
        disturbance_name.push_back("reset core");
      end else if (what == "reset" && tokens.size() >= 3 && (tokens[2] == "frame_l" || tokens[2] == "frame_r")) begin
        length = 20;
        if (tokens.size() == 4) begin
          argument = parse_decimal(tokens[3]);
          if (!argument[64] || argument[63:0] < 1) load_error($sformatf("events.txt line %0d: bad length", line_number));
          length = argument[63:0];
        end else if (tokens.size() != 3) begin
          load_error($sformatf("events.txt line %0d: reset takes a domain and an optional length", line_number));
        end
        add_item(n, tokens[2] == "frame_l" ? ITEM_RESET_FRAME_L : ITEM_RESET_FRAME_R, length, 0, fraction);
        disturbance_crossing.push_back(n);
        disturbance_name.push_back({"reset ", tokens[2]});
        for (int k = 0; k < LINKS_PER_SIDE; k++)
          link_disturbed[tokens[2] == "frame_l" ? k : k + LINKS_PER_SIDE] = 1;
      end else if ((what == "pll_unlock" || what == "clock_stop") && tokens.size() == 4) begin
        load_clock_fault(n, what, tokens[2], tokens[3], fraction, line_number);
      end else if (what == "ttc" && tokens.size() == 3 && tokens[2] == "stop") begin
        stop_crossing.push_back(n);
        stop_fraction_fs.push_back(fraction);
        foreach (link_disturbed[k]) link_disturbed[k] = 1;
      end else if (what == "ttc" && tokens.size() == 4 && tokens[2] == "start") begin
        argument = parse_decimal(tokens[3]);
        if (!argument[64]) load_error($sformatf("events.txt line %0d: bad phase", line_number));
        start_crossing.push_back(n);
        shift_crossing.push_back(n);
        shift_fs.push_back(longint'(argument[63:0]) * 1000);
        disturbance_crossing.push_back(n);
        disturbance_name.push_back("ttc start");
      end else if ((what == "link_dead" || what == "link_back") && tokens.size() == 3 &&
                   argument[64] && argument[63:0] < NUM_LINKS) begin
        link = int'(argument[63:0]);
        link_disturbed[link] = 1;
        if (what == "link_dead") begin
          dead_link.push_back(link);
          dead_crossing.push_back(n);
          dead_fraction.push_back(fraction);
          dead_until.push_back(-1);
        end else begin
          code = -1;
          foreach (dead_link[i]) if (dead_link[i] == link && dead_until[i] < 0) code = i;
          if (code < 0) load_error($sformatf("events.txt line %0d: link_back without link_dead", line_number));
          else dead_until[code] = int'(n);
        end
      end else if (what == "error" && tokens.size() == 4) begin
        argument = parse_decimal(tokens[3]);
        if (!argument[64] || argument[63:0] >= NUM_LINKS)
          load_error($sformatf("events.txt line %0d: bad link", line_number));
        else apply_error(n, int'(argument[63:0]), tokens[2], line_number);
      end else if (what == "osc_ppm" && tokens.size() == 3 && is_real(tokens[2])) begin
        word = tokens[2];
        ppm_crossing.push_back(n);
        ppm_value.push_back(word.atoreal());
      end else if (what == "snapshot" && tokens.size() == 2) begin
        add_item(n, ITEM_SNAPSHOT, 0, 0, fraction);
      end else begin
        load_error($sformatf("events.txt line %0d: cannot read '%s'", line_number, line));
      end
    end
    $fclose(fd);

    for (int i = 1; i < stop_crossing.size(); i++)
      if (stop_crossing[i] <= stop_crossing[i - 1]) load_error("events.txt: ttc stops out of order");
    foreach (start_crossing[i])
      if (i >= stop_crossing.size() || start_crossing[i] <= stop_crossing[i] ||
          (i + 1 < stop_crossing.size() && start_crossing[i] > stop_crossing[i + 1]))
        load_error("events.txt: every ttc start must follow its own ttc stop");

    // The cut of a dead link falls inside the word of its crossing.
    foreach (dead_link[i])
      dead_from_fs.push_back(word_start_fs(2 * dead_link[i], dead_crossing[i]) + dead_fraction[i]);
  endtask

  task automatic load_regs();
    int           fd, line_number, code;
    longint       n;
    string        line;
    logic [64:0]  decimal;
    logic [128:0] address, data, mask;

    open_file("regs.txt", fd);
    if (fd == 0) return;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      decimal = parse_decimal(tokens[0]);
      n = decimal[63:0];
      if (!decimal[64] || n < 0) begin
        load_error($sformatf("regs.txt line %0d: bad crossing", line_number));
        continue;
      end
      current_line = line_number;
      if ((tokens.size() == 4 || tokens.size() == 5) && tokens[1] == "read") begin
        address = parse_hex(tokens[2]);
        data = parse_hex(tokens[3]);
        mask = tokens.size() == 5 ? parse_hex(tokens[4]) : {1'b1, 128'hFFFF_FFFF};
        if (!address[128] || !data[128] || !mask[128] || address[127:20] != 0 || data[127:32] != 0 ||
            mask[127:32] != 0)
          load_error($sformatf("regs.txt line %0d: bad read '%s'", line_number, line));
        else add_item(n, ITEM_READ, address[19:0], {mask[31:0], data[31:0]}, 0);
      end else if (tokens.size() == 3 && tokens[1] == "readerr") begin
        address = parse_hex(tokens[2]);
        if (!address[128] || address[127:20] != 0)
          load_error($sformatf("regs.txt line %0d: bad address '%s'", line_number, line));
        else add_item(n, ITEM_READERR, address[19:0], 0, 0);
      end else if (tokens.size() == 2 && tokens[1] == "commission") begin
        add_item(n, ITEM_COMMISSION, 0, 0, 0);
      end else if (tokens.size() == 3 && tokens[1] == "wait_lock") begin
        data = parse_hex(tokens[2]);
        if (!data[128] || data[127:NUM_LINKS] != 0) load_error($sformatf("regs.txt line %0d: bad mask", line_number));
        else add_item(n, ITEM_WAIT_LOCK, data[NUM_LINKS-1:0], 0, 0);
      end else if (tokens.size() == 3) begin
        address = parse_hex(tokens[1]);
        data = parse_hex(tokens[2]);
        if (!address[128] || !data[128] || address[127:20] != 0 || data[127:32] != 0)
          load_error($sformatf("regs.txt line %0d: bad address or data", line_number));
        else add_item(n, ITEM_WRITE, address[19:0], data[31:0], 0);
      end else begin
        load_error($sformatf("regs.txt line %0d: cannot read '%s'", line_number, line));
      end
    end
    $fclose(fd);
  endtask

  task automatic load_expected();
    int           fd, line_number, code;
    longint       n;
    string        line, word;
    logic [64:0]  decimal;
    logic [128:0] message, alternative;
    byte          kind;
    bit           ok;

    expected_kind = new[crossings + tail];
    expected_message = new[crossings + tail];
    alternative_first = new[crossings + tail];
    alternative_count = new[crossings + tail];
    foreach (expected_kind[i]) begin
      expected_kind[i] = 0;
      alternative_count[i] = 0;
    end
    expected_lines = 0;
    expected_first = -1;
    expected_last = -1;
    open_file("expected.txt", fd);
    if (fd == 0) return;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      decimal = parse_decimal(tokens[0]);
      n = decimal[63:0];
      kind = 0;
      if (tokens.size() >= 2) begin
        word = tokens[1];
        if (word.len() == 1) kind = word[0];
      end
      ok = decimal[64] && n >= 0 && n < crossings + tail && tokens.size() >= 3 &&
           (kind == "D" || kind == "A" || kind == "I" || kind == "X") &&
           ((kind == "A") ? tokens.size() >= 4 && tokens.size() <= 35 : tokens.size() == 3);
      for (int i = 2; ok && i < tokens.size(); i++) begin
        word = tokens[i];
        message = parse_hex(word);
        if (word.len() != 32 || !message[128] || message[127:126] != 0) ok = 0;
      end
      if (!ok) begin
        load_error($sformatf("expected.txt line %0d: cannot read '%s'", line_number, line));
        continue;
      end
      if (expected_kind[n] != 0) begin
        load_error($sformatf("expected.txt line %0d: crossing %0d given twice", line_number, n));
        continue;
      end
      message = parse_hex(tokens[2]);
      expected_kind[n] = kind;
      expected_message[n] = message[125:0];
      alternative_first[n] = alternatives.size();
      for (int i = 3; i < tokens.size(); i++) begin
        alternative = parse_hex(tokens[i]);
        alternatives.push_back(alternative[125:0]);
        alternative_count[n]++;
      end
      expected_lines++;
      if (expected_first < 0 || n < expected_first) expected_first = n;
      if (n > expected_last) expected_last = n;
    end
    $fclose(fd);
    if (expected_lines == 0) load_error("expected.txt has no line");
  endtask

  function automatic bit matches_expected(longint n, logic [125:0] message);
    if (message == expected_message[n]) return 1;
    for (int i = 0; i < alternative_count[n]; i++)
      if (alternatives[alternative_first[n] + i] == message) return 1;
    return 0;
  endfunction

  bit counters_given;

  // Returns {known, link counter, offset or address}
  function automatic logic [21:0] counter_register(string name);
    if (name == "BCR_COUNT") return {2'b10, 20'h00010};
    if (name == "BCR_ERRORS") return {2'b10, 20'h00011};
    if (name == "PHASE_ERRORS") return {2'b10, 20'h00012};
    if (name == "TTC_LOSSES") return {2'b10, 20'h00013};
    if (name == "LOCK_LOSSES_L") return {2'b10, 20'h00014};
    if (name == "LOCK_LOSSES_R") return {2'b10, 20'h00015};
    if (name == "LOCK_LOSSES_C") return {2'b10, 20'h00016};
    if (name == "LOCK_LOSSES_E") return {2'b10, 20'h00017};
    if (name == "PARITY_ERRORS") return {2'b11, 20'h00008};
    if (name == "TYPE_ERRORS") return {2'b11, 20'h00009};
    if (name == "BCID_ERRORS") return {2'b11, 20'h0000A};
    if (name == "LABEL_ERRORS") return {2'b11, 20'h0000B};
    if (name == "LOCK_LOSSES") return {2'b11, 20'h0000C};
    if (name == "PRBS_ERRORS") return {2'b11, 20'h0000D};
    if (name == "READ_MISMATCHES") return {2'b11, 20'h0000E};
    if (name == "LAG_ERRORS") return {2'b11, 20'h0000F};
    if (name == "WORDS") return {2'b11, 20'h00010};
    return '0;
  endfunction

  // Counter lines are read right after the snapshot event of their
  // crossing, or after a snapshot of their own when there is none.
  task automatic load_counters();
    int          fd, line_number, code, link, attached;
    longint      n, last_group;
    string       line, name, link_text;
    logic [64:0] decimal, low, high, link_number;
    logic [21:0] register;

    counters_given = 0;
    fd = $fopen({stimulus_dir, "/counters.txt"}, "r");
    if (fd == 0) return;
    counters_given = 1;
    line_number = 0;
    last_group = -1;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;
      if (split(line) == 0) continue;
      if (tokens.size() != 5) begin
        load_error($sformatf("counters.txt line %0d: cannot read '%s'", line_number, line));
        continue;
      end
      decimal = parse_decimal(tokens[0]);
      name = tokens[1];
      link_text = tokens[2];
      low = parse_decimal(tokens[3]);
      high = parse_decimal(tokens[4]);
      register = counter_register(name);
      link_number = link_text == "-" ? {1'b1, 64'd0} : parse_decimal(link_text);
      n = decimal[63:0];
      if (!decimal[64] || !low[64] || !high[64] || !link_number[64] || !register[21] ||
          register[20] != (link_text != "-") || link_number[63:0] >= NUM_LINKS || n < last_group) begin
        load_error($sformatf("counters.txt line %0d: cannot read '%s'", line_number, line));
        continue;
      end
      if (n != last_group) begin
        attached = 0;
        foreach (item_kind[i])
          if (item_kind[i] == ITEM_SNAPSHOT && item_crossing[i] == n) begin
            item_a[i] = counter_crossing.size() + 1;
            attached = 1;
          end
        if (!attached) add_item(n, ITEM_COUNTERS, counter_crossing.size(), 0, 0);
      end
      last_group = n;
      link = int'(link_number[63:0]);
      counter_crossing.push_back(n);
      counter_address.push_back(register[20] ? link_register(link, register[5:0]) : register[19:0]);
      counter_name.push_back(register[20] ? $sformatf("%s of link %0d", name, link) : name);
      counter_low.push_back(low[31:0]);
      counter_high.push_back(high[31:0]);
    end
    $fclose(fd);
  endtask

  // The resolved scenario gives the crossing by which commissioning must be
  // done, as the second number after its "commission" key.
  task automatic load_commission_end();
    int          fd, code, found, count, position;
    string       line, text, key;
    longint      value;
    bit          digits;
    byte         c;
    commission_end = -1;
    fd = $fopen({stimulus_dir, "/scenario.json"}, "r");
    if (fd == 0) return;
    text = "";
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      text = {text, line};
    end
    $fclose(fd);
    key = "\"commission\":";
    found = -1;
    for (int i = 0; i + key.len() <= text.len() && found < 0; i++)
      if (text.substr(i, i + key.len() - 1) == key) found = i + key.len();
    while (found >= 0 && found < text.len() && (text[found] == 8'd32 || text[found] == 8'd10)) found++;
    if (found < 0 || found >= text.len() || text[found] != "[") return;
    count = 0;
    value = 0;
    digits = 0;
    for (position = found; position < text.len() && count < 2; position++) begin
      c = text[position];
      if (c >= "0" && c <= "9") begin
        value = value * 10 + longint'(c - "0");
        digits = 1;
      end else if (digits) begin
        count++;
        if (count == 2) commission_end = value;
        value = 0;
        digits = 0;
      end else if (c == "]") begin
        break;
      end
    end
  endtask

  task automatic order_items();
    int     index, j;
    longint key_i, key_j;
    item_order = new[item_kind.size()];
    foreach (item_order[i]) begin
      item_order[i] = i;
      j = i;
      while (j > 0) begin
        key_i = item_crossing[item_order[j]] * 4 + item_priority(item_kind[item_order[j]]);
        key_j = item_crossing[item_order[j - 1]] * 4 + item_priority(item_kind[item_order[j - 1]]);
        if (key_j <= key_i) break;
        index = item_order[j];
        item_order[j] = item_order[j - 1];
        item_order[j - 1] = index;
        j--;
      end
    end
  endtask

  task automatic load_stimulus();
    load_ok = 1;
    current_line = 0;
    load_links();
    if (!load_ok) return;
    load_ttc();
    load_delays();
    load_events();
    load_regs();
    current_line = 0;
    load_expected();
    load_counters();
    foreach (link_disturbed[k])
      for (longint n = 0; n < crossings; n++)
        if (!plain_word(n, k)) link_disturbed[k] = 1;
    if (!counters_given) add_item(crossings > 64 ? crossings - 64 : 0, ITEM_FALLBACK, 0, 0, 0);
    if (eth_tests_at >= 0) add_item(eth_tests_at, ITEM_ETH_TESTS, 0, 0, 0);
    if (flash_tests_at >= 0) add_item(flash_tests_at, ITEM_FLASH_TESTS, 0, 0, 0);
    load_readout();
    load_phase_watch();
    order_items();
    set_deadlines();
  endtask

  // A wait or the commissioning must be over by the crossing of the next
  // register line, and the commissioning also by the end of its size.
  task automatic set_deadlines();
    int     item, later;
    longint deadline;
    load_commission_end();
    foreach (item_order[i]) begin
      item = item_order[i];
      if (item_kind[item] != ITEM_WAIT_LOCK && item_kind[item] != ITEM_COMMISSION) continue;
      deadline = crossings;
      for (int j = i + 1; j < item_order.size(); j++) begin
        later = item_order[j];
        if (register_line(item_kind[later]) && item_crossing[later] > item_crossing[item]) begin
          deadline = item_crossing[later];
          break;
        end
      end
      if (item_kind[item] == ITEM_COMMISSION) begin
        if (commission_end < 0) load_error("scenario.json gives no commission end for the commission line");
        else if (commission_end < deadline) deadline = commission_end;
      end
      item_b[item] = deadline;
    end
  endtask

  // CLOCKS
  function automatic bit ttc_stopped(longint n);
    bit stopped;
    stopped = 0;
    foreach (stop_crossing[i]) if (n >= stop_crossing[i]) stopped = 1;
    foreach (start_crossing[i]) if (n >= start_crossing[i]) stopped = 0;
    return stopped;
  endfunction

  task automatic run_ttc_clock();
    longint n, rise, fall, stop_fs;
    int     next_stop, next_start;

    n = 0;
    next_stop = 0;
    next_start = 0;
    forever begin
      if (next_stop < stop_crossing.size() && n == stop_crossing[next_stop]) begin
        stop_fs = timeline_fs(n) + stop_fraction_fs[next_stop];
        rise = timeline_fs(n);
        fall = rise + CROSSING_FS / 2;
        if (rise < stop_fs) begin
          wait_until(rise);
          ttc_clk = 1'b1;
        end
        if (fall < stop_fs) begin
          wait_until(fall);
          ttc_clk = 1'b0;
        end
        next_stop++;
        if (next_start >= start_crossing.size()) begin
          wait_until(stop_fs);
          return;
        end
        n = start_crossing[next_start];
        next_start++;
        if (ttc_clk) begin
          wait_until(timeline_fs(n) - CROSSING_FS / 2);
          ttc_clk = 1'b0;
        end
      end
      rise = timeline_fs(n);
      wait_until(rise);
      ttc_clk = 1'b1;
      wait_until(rise + CROSSING_FS / 2);
      ttc_clk = 1'b0;
      n++;
    end
  endtask

  task automatic run_ttc_commands();
    for (longint n = 0; n < crossings; n++) begin
      wait_until(timeline_fs(n) + 64'd2_000_000);
      ttc_cmd = ttc_command[n];
    end
    wait_until(timeline_fs(crossings) + 64'd2_000_000);
    ttc_cmd = 4'h0;
  endtask

  task automatic run_osc_clock();
    real half_fs, edge_fs;
    int  next_change;
    half_fs = real'(CROSSING_FS) / (1.0 + osc_ppm * 1e-6) / 2.0;
    edge_fs = real'(random_below(CROSSING_FS));
    next_change = 0;
    forever begin
      wait_until(longint'(edge_fs));
      osc_clk = ~osc_clk;
      if (next_change < ppm_crossing.size() && current_crossing() >= ppm_crossing[next_change]) begin
        half_fs = real'(CROSSING_FS) / (1.0 + ppm_value[next_change] * 1e-6) / 2.0;
        next_change++;
      end
      edge_fs += half_fs;
    end
  endtask

  task automatic run_eth_clocks();
    longint phase_tx, phase_rx;
    phase_tx = random_below(64'd8_000_000);
    phase_rx = random_below(64'd8_000_000);
    fork
      begin
        wait_until(phase_tx);
        forever #4 eth_clk125 = ~eth_clk125;
      end
      begin
        wait_until(phase_rx);
        forever #4 eth_rxc = ~eth_rxc;
      end
    join_none
  endtask

  // REGISTERS
  localparam logic [19:0] REG_RESET       = 20'h00002;
  localparam logic [19:0] REG_STATUS      = 20'h00003;
  localparam logic [19:0] REG_READ_DELAY  = 20'h00004;
  localparam logic [19:0] REG_LINK_ENABLE = 20'h00008;
  localparam logic [19:0] REG_SNAPSHOT    = 20'h0000A;
  localparam logic [19:0] REG_SNAP_STATUS = 20'h0000B;
  localparam logic [19:0] REG_TTC_STABLE  = 20'h00009;
  localparam logic [19:0] REG_L0_DEPTH    = 20'h00018;
  localparam logic [19:0] LINK_BASE       = 20'h01000;
  localparam logic [5:0]  LINK_LAG_WINDOW = 6'h01;
  localparam logic [5:0]  LINK_STATUS     = 6'h02;
  localparam logic [5:0]  LINK_PARITY     = 6'h08;
  localparam logic [5:0]  LINK_TYPE       = 6'h09;
  localparam logic [5:0]  LINK_BCID       = 6'h0A;
  localparam logic [5:0]  LINK_MISMATCH   = 6'h0E;
  localparam logic [5:0]  LINK_LAG_ERRORS = 6'h0F;
  localparam logic [5:0]  LINK_WORDS      = 6'h10;

  function automatic logic [19:0] link_register(int link, logic [5:0] offset);
    return LINK_BASE + 20'h40 * link + offset;
  endfunction

  // HOST PORT
  logic        host_req   = 1'b0;
  logic        host_we    = 1'b0;
  logic [19:0] host_addr  = '0;
  logic [31:0] host_wdata = '0;

  // While the Ethernet host owns the bus, the forced request side follows the
  // board's own bridge. The port is taken only for the RESET writes that the
  // Ethernet cannot carry itself, between two requests.
  bit port_active = 1'b1;

  initial begin
    force `TB_HOST.sim_req   = host_req;
    force `TB_HOST.sim_we    = host_we;
    force `TB_HOST.sim_addr  = host_addr;
    force `TB_HOST.sim_wdata = host_wdata;
  end

  always @(port_active or `TB_HOST.bridge_req or `TB_HOST.bridge_we or `TB_HOST.bridge_addr or
           `TB_HOST.bridge_wdata)
    if (!port_active) begin
      host_req = `TB_HOST.bridge_req;
      host_we = `TB_HOST.bridge_we;
      host_addr = `TB_HOST.bridge_addr;
      host_wdata = `TB_HOST.bridge_wdata;
    end

  // Requests change 100 ps after a core edge and answers are read at the
  // falling edge, away from every core edge.
  localparam real DRIVE_DELAY = 0.1;

  // A transfer ends just after a core edge, so the next one may start at
  // once without waiting for another edge.
  longint aligned_fs = -1;

  task automatic host_align();
    if (aligned_fs == now_fs()) return;
    @(posedge `TB_HOST_CLK);
    #(DRIVE_DELAY);
  endtask

  // The host port answers at most 32 cycles after the request.
  localparam int ACK_CYCLES = 32;

  // Starts in a cycle where the port may take a request, ends in the cycle
  // after the completion with the request low.
  task automatic host_transfer(input bit write, input logic [19:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit error, output bit acked);
    host_req = 1'b1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    acked = 0;
    error = 1;
    read_data = '0;
    for (int cycle = 0; cycle <= ACK_CYCLES && !acked; cycle++) begin
      @(negedge `TB_HOST_CLK);
      if (`TB_HOST.sim_ack === 1'b1) begin
        acked = 1;
        error = `TB_HOST.sim_err !== 1'b0;
        read_data = `TB_HOST.sim_rdata;
      end
    end
    aligned_fs = -1;
    host_align();
    host_req = 1'b0;
    host_we = 1'b0;
    aligned_fs = now_fs();
  endtask

  // Messages that leave before the last READ_DELAY change has settled are
  // not compared, because their latency belongs to the old setting.
  longint delay_change_fs = 0;

  task automatic port_write(input logic [19:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    bit          error, acked;
    port_active = 1'b1;
    host_req = 1'b0;
    host_align();
    host_transfer(1, address, data, unused, error, acked);
    port_active = !use_eth;
    ok = acked && !error;
  endtask

  task automatic host_write(input logic [19:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    bit          error, acked;
    if (use_eth) begin
      eth_write(address, data, ok);
    end else begin
      host_align();
      host_transfer(1, address, data, unused, error, acked);
      ok = acked && !error;
    end
    if (ok && address == REG_READ_DELAY) delay_change_fs = now_fs();
  endtask

  task automatic host_read(input logic [19:0] address, output logic [31:0] data, output bit ok);
    bit error, acked;
    if (use_eth) begin
      eth_read(address, data, ok);
    end else begin
      host_align();
      host_transfer(0, address, '0, data, error, acked);
      ok = acked && !error;
    end
  endtask

  // ETHERNET ACCESS
  // A single read or write is one request. A write whose request may have run
  // before an Ethernet reset is read back and sent again only when the
  // register does not hold its value.
  task automatic eth_read(input logic [19:0] address, output logic [31:0] data, output bit ok);
    bit done;
    u_eth.clear_operations();
    u_eth.add_read(address);
    u_eth.exchange(done);
    ok = done && u_eth.result_status[0] == 0;
    data = done ? u_eth.result_word[0] : '0;
  endtask

  task automatic eth_write(input logic [19:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] value;
    bit          done, read_ok;
    ok = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_eth.clear_operations();
      u_eth.add_write(address, data);
      u_eth.exchange(done);
      if (done) begin
        ok = u_eth.result_status[0] == 0;
        return;
      end
      if (!u_eth.ambiguous) return;
      eth_read(address, value, read_ok);
      eth_resolved++;
      if (read_ok && value == data) begin
        ok = 1;
        return;
      end
    end
  endtask


  // READ BATCHES
  // Over Ethernet, runs of consecutive addresses become block reads and a
  // request carries as many operations as its response can hold.
  logic [19:0] batch_address [$];
  logic [31:0] batch_value [$];
  bit          batch_ok [$];

  task automatic eth_flush_batch(int first, int count);
    bit done;
    int word, index;
    u_eth.exchange(done);
    word = 0;
    index = first;
    for (int op = 0; op < u_eth.op_header.size(); op++) begin
      for (int w = 0; w < u_eth.operation_words(u_eth.op_header[op]); w++) begin
        batch_ok[index] = done && u_eth.result_status[op] == 0;
        batch_value[index] = done ? u_eth.result_word[word] : '0;
        word++;
        index++;
      end
    end
    u_eth.clear_operations();
  endtask

  task automatic host_read_batch();
    int          i, run, first;
    logic [31:0] value;
    bit          ok;
    batch_value.delete();
    batch_ok.delete();
    foreach (batch_address[k]) begin
      batch_value.push_back('0);
      batch_ok.push_back(0);
    end
    if (!use_eth) begin
      foreach (batch_address[k]) begin
        host_read(batch_address[k], value, ok);
        batch_value[k] = value;
        batch_ok[k] = ok;
      end
      return;
    end
    u_eth.clear_operations();
    first = 0;
    i = 0;
    while (i < batch_address.size()) begin
      run = 1;
      while (run < 256 && i + run < batch_address.size() && batch_address[i + run] == batch_address[i] + run) run++;
      if (!u_eth.fits(run)) begin
        eth_flush_batch(first, i - first);
        first = i;
      end
      if (run == 1) u_eth.add_read(batch_address[i]);
      else u_eth.add_block(batch_address[i], run);
      i += run;
    end
    if (u_eth.op_header.size() > 0) eth_flush_batch(first, i - first);
  endtask

  // Register contents the sequence must restore or keep
  logic [31:0] reset_levels = '0;
  logic [13:0] link_enable  = 14'h3FFF;
  logic [31:0] lag_window [NUM_LINKS];
  logic [31:0] l0_depth     = 32'd160;
  logic [5:0]  read_delay   = 6'd30;
  logic [31:0] ttc_stable   = 32'd256;
  logic [31:0] outage_value = 32'd256;   // TTC_STABLE as the outage traffic last wrote it

  task automatic track_write(logic [19:0] address, logic [31:0] data);
    if (address == REG_RESET) reset_levels = data & 32'hE;
    if (address == REG_LINK_ENABLE) link_enable = data[13:0];
    if (address == REG_L0_DEPTH) l0_depth = data;
    if (address == REG_TTC_STABLE) begin
      ttc_stable = data;
      outage_value = data;
    end
    if (address == REG_READ_DELAY) read_delay = data[5:0];
    for (int link = 0; link < NUM_LINKS; link++)
      if (address == link_register(link, LINK_LAG_WINDOW)) lag_window[link] = data;
  endtask

  // HOST SEQUENCE
  longint next_poll;
  int     outage_polls;
  int     pending [$];          // counter lines still to be read

  // OUTAGE TRAFFIC
  // While ttc is stopped and for 512 crossings after it starts again, every
  // 128 crossings the sequence reads STATUS and TTC_STABLE and writes
  // TTC_STABLE. The register bus runs on core, which stops while PLL C
  // relocks and answers err while core is in reset, so an access may wait or
  // be refused. The read must return the last value written, which shows
  // that no command was lost or ran twice. The value toggles its low bit
  // only while ttc is stopped and more than 192 crossings from its start, so
  // the switch back counts the configured TTC_STABLE.
  int          outage_reads;
  int          outage_writes;

  function automatic bit outage_window(longint n);
    if (ttc_stopped(n)) return 1;
    foreach (start_crossing[i]) if (n >= start_crossing[i] && n < start_crossing[i] + 512) return 1;
    return 0;
  endfunction

  function automatic bit start_within(longint n, longint distance);
    foreach (start_crossing[i]) if (start_crossing[i] >= n && start_crossing[i] - n < distance) return 1;
    return 0;
  endfunction

  // Over Ethernet the bridge answers a bus error when core does not answer in
  // time, and such a write may still run when the core clock returns. Its
  // value is held as a second possibility until a read settles it.
  logic [31:0] outage_maybe;
  bit          outage_unsure = 0;
  int          outage_late_writes;

  task automatic outage_poll(longint n);
    logic [31:0] data, value, next;
    bit          error, acked, read_ok, write_ok, write_failed, done;
    write_failed = 0;
    next = ttc_stopped(n) && !start_within(n, 192) ? outage_value ^ 32'h1 : ttc_stable;
    if (use_eth) begin
      u_eth.clear_operations();
      u_eth.add_read(REG_STATUS);
      u_eth.add_read(REG_TTC_STABLE);
      u_eth.add_write(REG_TTC_STABLE, next);
      u_eth.exchange(done);
      acked = done;
      read_ok = done && u_eth.result_status[1] == 0;
      value = done ? u_eth.result_word[1] : '0;
      write_ok = done && u_eth.result_status[2] == 0;
      write_failed = done && u_eth.result_status[2] != 0;
    end else begin
      host_align();
      host_transfer(0, REG_STATUS, '0, data, error, acked);
      host_read(REG_TTC_STABLE, value, read_ok);
      host_write(REG_TTC_STABLE, next, write_ok);
    end
    check(acked, $sformatf("register bus answers during the ttc outage (crossing %0d)", n));
    if (read_ok && outage_unsure && value == outage_maybe && value != outage_value) begin
      outage_value = outage_maybe;
      outage_late_writes++;
    end
    if (read_ok) begin
      check(value == outage_value, $sformatf("TTC_STABLE reads %0d at crossing %0d of the ttc outage, last written %0d",
                                             value, n, outage_value));
      outage_unsure = 0;
    end
    if (write_ok) begin
      outage_value = next;
      outage_unsure = 0;
    end else if (write_failed && next != outage_value) begin
      outage_maybe = next;
      outage_unsure = 1;
    end
    outage_polls++;
    if (read_ok) outage_reads++;
    if (write_ok) outage_writes++;
  endtask

  // Waits for a crossing and, around a ttc outage, polls the register bus
  // every 128 crossings.
  longint refused_at = -1;

  function automatic bit refused_in(longint n);
    return refused_at == n;
  endfunction

  task automatic wait_crossing(longint n);
    logic [31:0] data;
    bit          error, acked, taken;
    longint      now;
    forever begin
      now = current_crossing();
      if (now >= n) return;
      if (outage_window(now) && now >= next_poll) begin
        outage_poll(now);
        next_poll = now + 128;
      end else if (!outage_window(now) && outage_value != ttc_stable) begin
        host_write(REG_TTC_STABLE, ttc_stable, taken);
        check(taken, $sformatf("TTC_STABLE restored after the ttc outage (crossing %0d)", now));
        outage_value = ttc_stable;
        outage_unsure = 0;
      end else if (pending.size() > 0 && n - now > 8 && !refused_in(now)) begin
        read_pending(taken);
        if (!taken) refused_at = now;
      end else begin
        wait_until(timeline_fs(now + 1));
      end
    end
  endtask

  task automatic snapshot(output bit ok, output logic [31:0] status);
    bit done;
    flush_pending();
    ok = 0;
    status = '0;
    host_write(REG_SNAPSHOT, 32'h1, done);
    if (!done) return;
    for (int poll = 0; poll < 64; poll++) begin
      host_read(REG_SNAP_STATUS, status, done);
      if (done && !status[0]) begin
        ok = 1;
        return;
      end
    end
  endtask

  // Registers of a domain in reset answer with an error, so a write of the
  // sequence that is refused is repeated every 16 crossings until it is taken.
  task automatic do_write(longint n, logic [19:0] address, logic [31:0] data);
    bit     ok;
    longint deadline;
    deadline = n + 4096;
    forever begin
      host_write(address, data, ok);
      if (ok || current_crossing() >= deadline) break;
      wait_crossing(current_crossing() + 16);
    end
    check(ok, $sformatf("write %05h = %08h from crossing %0d", address, data, n));
    if (ok) track_write(address, data);
  endtask

  // A pass that reads every link of the mask as locked counts from the
  // crossing in which it started.
  task automatic do_wait_lock(longint n, logic [13:0] mask, longint deadline);
    logic [31:0] status;
    bit          ok, all;
    longint      pass;
    forever begin
      pass = current_crossing();
      all = 1;
      batch_address.delete();
      for (int link = 0; link < NUM_LINKS; link++)
        if (mask[link]) batch_address.push_back(link_register(link, LINK_STATUS));
      host_read_batch();
      foreach (batch_value[i]) begin
        status = batch_value[i];
        if (!batch_ok[i] || !status[4]) all = 0;
      end
      if (all || current_crossing() >= deadline) break;
      wait_crossing(current_crossing() + 16);
    end
    check(all && pass < deadline,
          $sformatf("links %04h locked between crossings %0d and %0d (at %0d)", mask, n, deadline, pass));
    if (all) $display("links %04h locked at crossing %0d", mask, pass);
  endtask

  logic [31:0] link_values [NUM_LINKS];

  task automatic read_link_counters(input logic [5:0] offset, output bit ok);
    logic [31:0] status, value;
    bit          done;
    int          index;
    snapshot(ok, status);
    batch_address.delete();
    for (int link = 0; link < NUM_LINKS; link++)
      if (link_enable[link]) batch_address.push_back(link_register(link, offset));
    host_read_batch();
    index = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_values[link] = '0;
      if (!link_enable[link]) continue;
      link_values[link] = batch_value[index];
      if (!batch_ok[index]) ok = 0;
      index++;
    end
  endtask

  // The commissioning scan itself makes read mismatches and lag errors, which
  // the model cannot know, so these two counters are compared from the values
  // read once the final settings have taken effect.
  logic [31:0] mismatch_base [NUM_LINKS];
  logic [31:0] lag_base [NUM_LINKS];
  bit          base_taken = 0;

  task automatic take_counter_base(output bit ok);
    bit ok_mismatch, ok_lag;
    wait_crossing(current_crossing() + 8);
    read_link_counters(LINK_MISMATCH, ok_mismatch);
    foreach (link_values[link]) mismatch_base[link] = link_values[link];
    read_link_counters(LINK_LAG_ERRORS, ok_lag);
    foreach (link_values[link]) lag_base[link] = link_values[link];
    base_taken = 1;
    ok = ok_mismatch && ok_lag;
  endtask

  // Value to subtract from a counter read at this address, and whether there is one
  function automatic logic [32:0] counter_base(logic [19:0] address);
    if (base_taken)
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (address == link_register(link, LINK_MISMATCH)) return {1'b1, mismatch_base[link]};
        if (address == link_register(link, LINK_LAG_ERRORS)) return {1'b1, lag_base[link]};
      end
    return '0;
  endfunction

  // A commissioning step starts after the writes of its setting. It takes a
  // snapshot 8 crossings later and another 32 crossings after the first has
  // been read, and compares the counters of the enabled links between the two.
  bit link_still [NUM_LINKS];

  task automatic commission_step(input logic [5:0] offset, output bit still, output bit ok);
    logic [31:0] counts_before [NUM_LINKS];
    bit          ok_before, ok_after;
    wait_crossing(current_crossing() + 8);
    read_link_counters(offset, ok_before);
    foreach (link_values[link]) counts_before[link] = link_values[link];
    wait_crossing(current_crossing() + 32);
    read_link_counters(offset, ok_after);
    ok = ok_before && ok_after;
    still = 1;
    foreach (link_values[link]) begin
      link_still[link] = link_values[link] == counts_before[link];
      if (link_enable[link] && !link_still[link]) still = 0;
    end
    if (verbose) begin
      $write("  step at crossing %0d, counter %02h:", current_crossing(), offset);
      foreach (link_values[link]) $write(" %0d", link_values[link] - counts_before[link]);
      $write("\n");
    end
  endtask

  function automatic logic [31:0] lag_setting(int low, int high);
    return {25'd0, 3'(high), 1'b0, 3'(low)};
  endfunction

  // The smallest READ_DELAY without read mismatches is searched by halving
  // below the current setting when that one is clean, else upwards from 0,
  // and the delay is set one core cycle higher. Then lag_lo = lag_hi steps
  // from 0 to 7 on all links at once, and each link keeps the first value at
  // which its lag error counter stays still.
  // Over Ethernet the windows of all enabled links share one request.
  task automatic write_lag_windows(int value, output bit ok);
    bit done;
    ok = 1;
    if (!use_eth) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (!link_enable[link]) continue;
        host_write(link_register(link, LINK_LAG_WINDOW), lag_setting(value, value), done);
        if (!done) ok = 0;
      end
      return;
    end
    u_eth.clear_operations();
    for (int link = 0; link < NUM_LINKS; link++)
      if (link_enable[link]) u_eth.add_write(link_register(link, LINK_LAG_WINDOW), lag_setting(value, value));
    u_eth.exchange(done);
    ok = done;
    for (int op = 0; op < u_eth.result_status.size(); op++) if (u_eth.result_status[op] != 0) ok = 0;
  endtask

  task automatic do_commission(longint n, longint deadline);
    int     lag [NUM_LINKS];
    bit     ok, still, complete;
    int     delay_low, delay_high, delay;

    complete = 1;
    delay_high = -1;
    host_write(REG_READ_DELAY, read_delay, ok);
    commission_step(LINK_MISMATCH, still, ok);
    if (!ok) complete = 0;
    if (still) begin
      delay_high = read_delay;
      delay_low = 0;
      while (delay_low < delay_high) begin
        delay = (delay_low + delay_high) / 2;
            host_write(REG_READ_DELAY, delay, ok);
        if (verbose) $display("  READ_DELAY %0d", delay);
        commission_step(LINK_MISMATCH, still, ok);
        if (!ok) complete = 0;
        if (still) delay_high = delay;
        else delay_low = delay + 1;
      end
    end else begin
      for (delay = 0; delay < 63 && delay_high < 0; delay++) begin
            host_write(REG_READ_DELAY, delay, ok);
        commission_step(LINK_MISMATCH, still, ok);
        if (!ok) complete = 0;
        if (still) delay_high = delay;
      end
    end
    check(delay_high >= 0 && complete, $sformatf("commissioning finds a read delay (from crossing %0d)", n));
    if (delay_high < 0) return;
    host_write(REG_READ_DELAY, delay_high + 1, ok);
    if (ok) read_delay = 6'(delay_high + 1);
    else complete = 0;

    foreach (lag[link]) lag[link] = -1;
    for (int value = 0; value < 8; value++) begin
      write_lag_windows(value, ok);
      if (!ok) complete = 0;
      commission_step(LINK_LAG_ERRORS, still, ok);
      if (!ok) complete = 0;
      foreach (lag[link])
        if (link_enable[link] && lag[link] < 0 && link_still[link]) lag[link] = value;
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (!link_enable[link]) continue;
      if (lag[link] < 0) begin
        complete = 0;
        continue;
      end
      host_write(link_register(link, LINK_LAG_WINDOW), lag_setting(lag[link], lag[link]), ok);
      if (ok) lag_window[link] = lag_setting(lag[link], lag[link]);
      else complete = 0;
    end
    take_counter_base(ok);
    if (!ok) complete = 0;
    check(complete, $sformatf("commissioning sets every lag window (from crossing %0d)", n));
    check(current_crossing() < deadline,
          $sformatf("commissioning from crossing %0d done by crossing %0d (at %0d)", n, deadline, current_crossing()));
    $write("commissioned at crossing %0d: READ_DELAY %0d, lags", current_crossing(), delay_high + 1);
    foreach (lag[link]) $write(" %0d", lag[link]);
    $write("\n");
  endtask

  // The access that follows a reset is made in the first core cycle after
  // the reset signal falls: a write, then a read of the same register.
  // After a core reset this is TTC_STABLE with its low byte changed, which
  // matters only while ttc is stopped, and the value is restored at once. Over
  // Ethernet the request leaves at that instant and reaches the bus later.
  int resets_checked;

  task automatic access_after_reset(string domain, logic [19:0] address, logic [31:0] data, longint n);
    logic [31:0] read_back;
    bit          error, acked, ok_write, ok_read;
    if (use_eth) begin
      host_write(address, data, ok_write);
      host_read(address, read_back, ok_read);
      ok_read = ok_read && read_back == data;
    end else begin
      #(DRIVE_DELAY);
      host_transfer(1, address, data, read_back, error, acked);
      ok_write = acked && !error;
      host_transfer(0, address, '0, read_back, error, acked);
      ok_read = acked && !error && read_back == data;
    end
    check(ok_write && ok_read,
          $sformatf("access in the first cycle after the %s reset of crossing %0d (read %08h)", domain, n, read_back));
    resets_checked++;
  endtask

  // The core reset pulse can be over before the answer to its RESET write
  // comes back over Ethernet, so its edges are recorded as they happen.
  longint core_reset_rise_fs = -1;
  longint core_reset_fall_fs = -1;

  always @(posedge `TB_CORE_RESET) core_reset_rise_fs = now_fs();
  always @(negedge `TB_CORE_RESET) core_reset_fall_fs = now_fs();

  task automatic do_reset_core(longint n, longint fraction_fs);
    bit     ok, seen;
    longint limit, start;
    limit = 64 * CROSSING_FS;
    check(current_crossing() <= n, $sformatf("core reset of crossing %0d applied in time", n));
    wait_until(timeline_fs(n) + fraction_fs);
    start = now_fs();
    host_write(REG_RESET, reset_levels | 32'h1, ok);
    check(ok, $sformatf("RESET write for the core reset of crossing %0d", n));
    while (core_reset_rise_fs < start && now_fs() < timeline_fs(n) + limit) #1;
    if (core_reset_rise_fs < start) begin
      check(0, $sformatf("core reset of crossing %0d seen", n));
      return;
    end
    if (core_reset_fall_fs < core_reset_rise_fs) @(negedge `TB_CORE_RESET);
    access_after_reset("core", REG_TTC_STABLE, ttc_stable ^ 32'h5A, n);
    host_write(REG_TTC_STABLE, ttc_stable, ok);
    check(ok, $sformatf("TTC_STABLE restored after the core reset of crossing %0d", n));
  endtask


  task automatic do_reset_frame(bit right, longint n, longint length, longint fraction_fs);
    logic [31:0] bit_mask;
    bit          ok;
    int          link;
    string       domain;
    longint      release_fs;
    bit_mask = right ? 32'h4 : 32'h2;
    link = right ? LINKS_PER_SIDE : 0;
    domain = right ? "frame_r" : "frame_l";
    check(current_crossing() <= n, $sformatf("%s reset of crossing %0d applied in time", domain, n));
    wait_until(timeline_fs(n) + fraction_fs);
    host_write(REG_RESET, reset_levels | bit_mask, ok);
    if (ok) reset_levels |= bit_mask;
    check(ok, $sformatf("RESET write for the %s reset of crossing %0d", domain, n));
    release_fs = timeline_fs(n + length) + random_below(CROSSING_FS);
    wait_until(release_fs);
    host_write(REG_RESET, reset_levels & ~bit_mask, ok);
    if (ok) reset_levels &= ~bit_mask;
    check(ok, $sformatf("RESET release for the %s reset of crossing %0d", domain, n));
    if (right) begin
      if (`TB_FRAME_R_RESET !== 1'b0) @(negedge `TB_FRAME_R_RESET);
    end else begin
      if (`TB_FRAME_L_RESET !== 1'b0) @(negedge `TB_FRAME_L_RESET);
    end
    @(posedge `TB_HOST_CLK);
    access_after_reset(domain, link_register(link, LINK_LAG_WINDOW), lag_window[link], n);
  endtask

  // CLOCK FAULTS
  // A PLL unlock blocks the reference edges in the model of PLL L or R, so
  // the PLL drops its lock after one and a half missing periods and the
  // reset controller sees a real loss of lock. A clock stop forces the frame
  // clock low while its PLL stays locked and its domain out of reset.
  task automatic load_clock_fault(longint n, string what, string domain, string length_text, longint fraction_fs,
                                  int line_number);
    logic [64:0] length;
    bit          right;
    length = parse_decimal(length_text);
    if ((domain != "frame_l" && domain != "frame_r") || !length[64] || length[63:0] < 1) begin
      load_error($sformatf("events.txt line %0d: %s takes frame_l or frame_r and a length", line_number, what));
      return;
    end
    right = domain == "frame_r";
    add_item(n, what == "pll_unlock" ? ITEM_PLL_UNLOCK : ITEM_CLOCK_STOP, right, length[63:0], fraction_fs);
    disturbance_crossing.push_back(n);
    disturbance_name.push_back({what, " ", domain});
    for (int k = 0; k < LINKS_PER_SIDE; k++) link_disturbed[right ? k + LINKS_PER_SIDE : k] = 1;
  endtask

  task automatic do_pll_unlock(bit right, longint n, longint length, longint fraction_fs);
    string  domain;
    longint limit;
    bit     lost;
    domain = right ? "frame_r" : "frame_l";
    check(current_crossing() <= n, $sformatf("PLL unlock of %s at crossing %0d applied in time", domain, n));
`ifdef TB_NO_CLOCK_FAULTS
    check(0, "a PLL unlock needs the PLL models of board_top");
`else
    wait_until(timeline_fs(n) + fraction_fs);
    if (right) `TB_PLL_R.reference_blocked = 1'b1;
    else       `TB_PLL_L.reference_blocked = 1'b1;

    wait_until(timeline_fs(n + 8));
    lost = right ? `TB_PLL_R.LOCK === 1'b0 && `TB_FRAME_R_RESET === 1'b1
                 : `TB_PLL_L.LOCK === 1'b0 && `TB_FRAME_L_RESET === 1'b1;
    check(lost, $sformatf("PLL of %s unlocked and the side in reset 8 crossings after crossing %0d", domain, n));

    wait_until(timeline_fs(n + length) + random_below(CROSSING_FS));
    if (right) `TB_PLL_R.reference_blocked = 1'b0;
    else       `TB_PLL_L.reference_blocked = 1'b0;

    // Access after the lock-driven reset
    limit = current_crossing() + 1024;
    do @(posedge `TB_HOST_CLK);
    while ((right ? `TB_FRAME_R_RESET : `TB_FRAME_L_RESET) !== 1'b0 && current_crossing() < limit);
    if ((right ? `TB_FRAME_R_RESET : `TB_FRAME_L_RESET) !== 1'b0) begin
      check(0, $sformatf("%s leaves reset within 1,024 crossings of the relock after crossing %0d", domain,
                         n + length));
      return;
    end
    access_after_reset({domain, " lock"}, link_register(right ? LINKS_PER_SIDE : 0, LINK_LAG_WINDOW),
                       lag_window[right ? LINKS_PER_SIDE : 0], n);
`endif
  endtask

  // The clock is stopped 1 ns after a falling edge and released a whole
  // number of crossings later, when the divider output is low again, so the
  // domain resumes in its own frame phase.
  task automatic do_clock_stop(bit right, longint n, longint length, longint fraction_fs);
    string  domain;
    longint stop_fs;
    bit     good;
    domain = right ? "frame_r" : "frame_l";
    check(current_crossing() <= n, $sformatf("clock stop of %s at crossing %0d applied in time", domain, n));
`ifdef TB_NO_CLOCK_FAULTS
    check(0, "a clock stop needs the frame clock dividers of board_top");
`else
    wait_until(timeline_fs(n) + fraction_fs);
    if (right) @(negedge `TB_FRAME_R_CLK);
    else       @(negedge `TB_FRAME_L_CLK);
    #1;
    stop_fs = now_fs();
    if (right) force `TB_FRAME_R_CLK = 1'b0;
    else       force `TB_FRAME_L_CLK = 1'b0;

    good = 1;
    for (longint k = 0; k < length; k++) begin
      wait_until(stop_fs + k * CROSSING_FS + CROSSING_FS / 2);
      if (right) good &= `TB_PLL_R.LOCK === 1'b1 && `TB_FRAME_R_RESET === 1'b0;
      else       good &= `TB_PLL_L.LOCK === 1'b1 && `TB_FRAME_L_RESET === 1'b0;
    end
    wait_until(stop_fs + length * CROSSING_FS);
    if (right) release `TB_FRAME_R_CLK;
    else       release `TB_FRAME_L_CLK;
    check(good, $sformatf("PLL of %s locked and the side out of reset while its clock is stopped from crossing %0d",
                          domain, n));
`endif
  endtask

  // Counter reads after a snapshot are queued and made while the sequence
  // waits for its next item, because the snapshot registers hold still until
  // the next SNAPSHOT. A read refused while a domain is in reset is tried
  // again a crossing later. The queue is emptied before every snapshot.

  task automatic queue_counters(int first);
    int index;
    index = first;
    while (index < counter_crossing.size() && counter_crossing[index] == counter_crossing[first]) begin
      pending.push_back(index);
      index++;
    end
  endtask

  // Returns 0 when the read was refused and stays queued.
  task automatic read_pending(output bit taken);
    bit          done;
    logic [31:0] value;
    logic [32:0] base;
    int          index, count;
    count = use_eth ? (pending.size() < 64 ? pending.size() : 64) : 1;
    batch_address.delete();
    for (int i = 0; i < count; i++) batch_address.push_back(counter_address[pending[i]]);
    host_read_batch();
    taken = 0;
    for (int i = 0; i < count; i++) begin
      if (!batch_ok[i]) return;
      index = pending.pop_front();
      taken = 1;
      value = batch_value[i];
      base = counter_base(counter_address[index]);
      if (base[32]) value = value - base[31:0];
      check(value >= counter_low[index] && value <= counter_high[index],
            $sformatf("%s at crossing %0d reads %0d%s, expected %0d to %0d", counter_name[index],
                      counter_crossing[index], value, base[32] ? " since commissioning" : "",
                      counter_low[index], counter_high[index]));
    end
  endtask

  task automatic flush_pending();
    bit     taken;
    longint deadline;
    deadline = current_crossing() + 4096;
    while (pending.size() > 0 && current_crossing() < deadline) begin
      read_pending(taken);
      if (!taken) wait_until(timeline_fs(current_crossing() + 1));
    end
    while (pending.size() > 0) begin
      void'(pending.pop_front());
      check(0, "a counter of a snapshot could not be read before the next one");
    end
  endtask

  // A snapshot event with counter lines takes item_a - 1 as its first line.
  // The counters of the previous snapshot are read first, so a snapshot that
  // they hold up past its crossing fails here and not on its counter ranges.
  task automatic do_snapshot_event(longint n, longint fraction_fs, longint first);
    bit          ok;
    logic [31:0] status;
    flush_pending();
    check(current_crossing() <= n, $sformatf("snapshot of crossing %0d applied in time", n));
    wait_until(timeline_fs(n) + fraction_fs);
    snapshot(ok, status);
    check(ok, $sformatf("snapshot of crossing %0d completes (SNAP_STATUS %08h)", n, status));
    if (first > 0) queue_counters(int'(first - 1));
  endtask

  task automatic do_counters(int first);
    bit          ok;
    logic [31:0] status;
    flush_pending();
    check(current_crossing() <= counter_crossing[first],
          $sformatf("snapshot for the counters of crossing %0d taken in time", counter_crossing[first]));
    snapshot(ok, status);
    check(ok, $sformatf("snapshot for the counters of crossing %0d (SNAP_STATUS %08h)", counter_crossing[first], status));
    queue_counters(first);
  endtask

  // Without a counters file from the model, every link that no event or
  // field disturbed must count exactly the word errors injected into it.
  task automatic do_fallback(longint n);
    bit          ok, done, any;
    logic [31:0] status, value;
    logic [5:0]  offsets [3];
    string       names [3];
    offsets[0] = LINK_PARITY;
    offsets[1] = LINK_TYPE;
    offsets[2] = LINK_BCID;
    names[0] = "PARITY_ERRORS";
    names[1] = "TYPE_ERRORS";
    names[2] = "BCID_ERRORS";
    snapshot(ok, status);
    check(ok, $sformatf("snapshot for the final counters at crossing %0d", n));
    any = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link_disturbed[link] || !link_enable[link]) continue;
      if (injected_last[link] > n - 16) continue;
      any = 1;
      for (int kind = 0; kind < 3; kind++) begin
        host_read(link_register(link, offsets[kind]), value, done);
        check(done && value == injected_count[link][kind],
              $sformatf("link %0d %s reads %0d, injected %0d", link, names[kind], value, injected_count[link][kind]));
      end
      host_read(link_register(link, LINK_WORDS), value, done);
      check(done && value != 0, $sformatf("link %0d WORDS counts (%0d)", link, value));
    end
    if (!any) begin
      for (int link = 0; link < NUM_LINKS; link++)
        if (injected_count[link][0] + injected_count[link][1] + injected_count[link][2] != 0) any = 1;
      check(!any, "injected word errors fall on a link whose counters can be checked");
      $display("note: no undisturbed link, final counters not compared");
    end
  endtask

  // READ LINES
  // Read lines of one crossing are read as one batch, in file order.
  int reads_checked;

  task automatic do_reads(int first, int last);
    int          item;
    logic [31:0] expected, mask;
    batch_address.delete();
    for (int i = first; i <= last; i++) batch_address.push_back(item_a[item_order[i]]);
    host_read_batch();
    for (int i = first; i <= last; i++) begin
      item = item_order[i];
      {mask, expected} = item_b[item];
      if (!batch_ok[i - first])
        check(0, $sformatf("regs.txt line %0d: read %05h refused with err", item_line[item], item_a[item]));
      else
        check((batch_value[i - first] & mask) == (expected & mask),
              $sformatf("regs.txt line %0d: read %05h gives %08h, expected %08h under mask %08h", item_line[item],
                        item_a[item], batch_value[i - first], expected, mask));
      reads_checked++;
    end
  endtask

  // Over Ethernet the writes of one crossing share a request. A write that
  // the board refuses is then repeated alone, as in do_write.
  task automatic do_writes(int first, int last);
    int  item;
    bit  done;
    u_eth.clear_operations();
    for (int i = first; i <= last; i++) u_eth.add_write(item_a[item_order[i]], item_b[item_order[i]]);
    u_eth.exchange(done);
    for (int i = first; i <= last; i++) begin
      item = item_order[i];
      if (done && u_eth.result_status[i - first] == 0) begin
        check(1, "write");
        track_write(item_a[item], item_b[item]);
        if (item_a[item] == REG_READ_DELAY) delay_change_fs = now_fs();
      end else begin
        do_write(item_crossing[item], item_a[item], item_b[item]);
      end
    end
  endtask

  task automatic do_readerr(int item);
    logic [31:0] value;
    bit          ok;
    host_read(item_a[item], value, ok);
    check(!ok, $sformatf("regs.txt line %0d: read %05h answers %08h without err", item_line[item], item_a[item],
                         value));
    reads_checked++;
  endtask

  bit host_done;

  task automatic run_host_sequence();
    int     item, last;
    longint n;
    next_poll = 0;
    outage_polls = 0;
    outage_late_writes = 0;
    resets_checked = 0;
    for (int i = 0; i < item_order.size(); i++) begin
      item = item_order[i];
      n = item_crossing[item];
      wait_crossing(n);
      if (item_kind[item] == ITEM_READ) begin
        last = i;
        while (last + 1 < item_order.size() && item_kind[item_order[last + 1]] == ITEM_READ &&
               item_crossing[item_order[last + 1]] == n)
          last++;
        do_reads(i, last);
        i = last;
        continue;
      end
      if (item_kind[item] == ITEM_WRITE && use_eth) begin
        last = i;
        while (last + 1 < item_order.size() && last - i < 59 && item_kind[item_order[last + 1]] == ITEM_WRITE &&
               item_crossing[item_order[last + 1]] == n)
          last++;
        do_writes(i, last);
        i = last;
        continue;
      end
      case (item_kind[item])
        ITEM_RESET_CORE:    do_reset_core(n, item_fraction_fs[item]);
        ITEM_RESET_FRAME_L: do_reset_frame(0, n, item_a[item], item_fraction_fs[item]);
        ITEM_RESET_FRAME_R: do_reset_frame(1, n, item_a[item], item_fraction_fs[item]);
        ITEM_SNAPSHOT:      do_snapshot_event(n, item_fraction_fs[item], item_a[item]);
        ITEM_WRITE:         do_write(n, item_a[item], item_b[item]);
        ITEM_WAIT_LOCK:     do_wait_lock(n, item_a[item], item_b[item]);
        ITEM_COMMISSION:    begin do_commission(n, item_b[item]); report_link_status(); end
        ITEM_COUNTERS:      do_counters(int'(item_a[item]));
        ITEM_FALLBACK:      do_fallback(n);
        ITEM_READERR:       do_readerr(item);
        ITEM_ETH_TESTS:     run_eth_tests(n);
        ITEM_FLASH_TESTS:   run_flash_tests(n);
        ITEM_PLL_UNLOCK:    do_pll_unlock(item_a[item] == 1, n, item_b[item], item_fraction_fs[item]);
        ITEM_CLOCK_STOP:    do_clock_stop(item_a[item] == 1, n, item_b[item], item_fraction_fs[item]);
        default:            check(0, "unknown host item");
      endcase
    end
    flush_pending();
    check_image_type();
    host_done = 1;
  endtask

  // LINK STATUS REPORT
  // With +link_status the trained tap, slip and frame of every enabled link
  // are printed after the commissioning, while the links are still locked.
  task automatic report_link_status();
    logic [31:0] value;
    bit          ok;
    if (!$test$plusargs("link_status")) return;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (!link_enable[link]) continue;
      host_read(link_register(link, LINK_STATUS), value, ok);
      if (!ok) $display("link %0d: LINK_STATUS not read", link);
      else $display("link %0d: LINK_STATUS %08h, tap %0d and %0d, slip %0d and %0d, frame A at the %s and %s edge",
                    link, value, value[14:8], value[22:16], value[26:24], value[30:28],
                    value[27] ? "A" : "B", value[31] ? "A" : "B");
    end
  endtask

  // IMAGE TYPE
  // VERSION bit 0 tells the control system which image booted.
  task automatic check_image_type();
    logic [31:0] value;
    bit          ok;
    host_read(20'h00001, value, ok);
    check(ok && value[0] == IMAGE_FALLBACK,
          $sformatf("VERSION %08h reads image type %0d, built as %0d", value, value[0], IMAGE_FALLBACK));
  endtask

  // FLASH SEQUENCE
  // A field upgrade in small: read the ID, erase a sector of the field
  // region, program the first 64 bytes of a page from the buffer, read them
  // back into the cleared buffer, and try an erase of the fallback region,
  // which must be refused. The flash model is read directly to see what
  // reached the flash. The page is cut to 64 bytes because a whole page
  // takes 68 us to program and again to read at 30 MHz.
  localparam logic [19:0] REG_FLASH_COMMAND = 20'h00240;
  localparam logic [19:0] REG_FLASH_ADDRESS = 20'h00241;
  localparam logic [19:0] REG_FLASH_LENGTH  = 20'h00242;
  localparam logic [19:0] REG_FLASH_STATUS  = 20'h00243;
  localparam logic [19:0] REG_FLASH_DATA    = 20'h00244;
  localparam logic [19:0] FLASH_BUFFER      = 20'h03000;
  localparam logic [23:0] FIELD_SECTOR      = 24'h3FF000;    // last sector of the field image
  localparam logic [23:0] FALLBACK_SECTOR   = 24'h400000;
  localparam longint      FLASH_BUSY_FS     = 64'd500_000_000_000;
  localparam int          FLASH_BYTES       = 64;

  int flash_checks;

  task automatic flash_check(bit ok, string what);
    check(ok, {"flash: ", what});
    flash_checks++;
  endtask

  function automatic logic [7:0] page_byte(int index);
    return 8'(index * 37 + 11);
  endfunction

  task automatic flash_words(logic [19:0] address, logic [31:0] words [$], output bit ok);
    bit done;
    ok = 1;
    if (!use_eth) begin
      foreach (words[w]) begin
        host_write(address + 20'(w), words[w], done);
        ok &= done;
      end
      return;
    end
    u_eth.clear_operations();
    foreach (words[w]) u_eth.add_write(address + 20'(w), words[w]);
    u_eth.exchange(done);
    ok = done;
    foreach (words[w]) if (done && u_eth.result_status[w] != 0) ok = 0;
  endtask

  // Polls FLASH_STATUS until busy clears
  task automatic flash_idle(output logic [31:0] status, output bit ok);
    longint deadline;
    bit     read_ok;
    deadline = now_fs() + FLASH_BUSY_FS;
    ok = 0;
    do begin
      host_read(REG_FLASH_STATUS, status, read_ok);
      if (read_ok && !status[0]) begin
        ok = 1;
        return;
      end
      wait_until(now_fs() + CROSSING_FS);
    end while (now_fs() < deadline);
  endtask

  task automatic flash_command(logic [23:0] address, logic [7:0] length, logic [7:0] opcode, string what,
                               output logic [31:0] status);
    bit ok, idle;
    status = '0;
    host_write(REG_FLASH_ADDRESS, {8'd0, address}, ok);
    if (ok) host_write(REG_FLASH_LENGTH, {24'd0, length}, ok);
    if (ok) host_write(REG_FLASH_COMMAND, {24'd0, opcode}, ok);
    flash_check(ok, $sformatf("%s: command %02h at %06h taken", what, opcode, address));
    if (!ok) return;
    flash_idle(status, idle);
    flash_check(idle, $sformatf("%s: FLASH_STATUS busy clears (status %08h)", what, status));
    flash_check(status[4:1] == 4'b0000, $sformatf("%s: FLASH_STATUS %08h, no refusal, time-out or lost enable",
                                                  what, status));
  endtask

  task automatic run_flash_tests(longint n);
    logic [31:0] status, value;
    logic [31:0] words [$];
    bit          ok, same;
    int          erases, programs, errors;
`ifdef TB_NO_FLASH_MODEL
    check(0, "flash sequence needs the flash model");
`else
    flash_checks = 0;
    for (int i = 0; i < 256; i++) begin
      u_flash_model.poke(32'(FIELD_SECTOR) + 32'h100 + i, 8'h00);
      u_flash_model.poke(32'(FALLBACK_SECTOR) + i, 8'h5A);
    end
    erases = u_flash_model.erases;
    programs = u_flash_model.programs;
    errors = u_flash_model.errors;

    // Read ID
    flash_command('0, 8'd0, 8'h9F, "read ID", status);
    host_read(REG_FLASH_DATA, value, ok);
    flash_check(ok && value[23:0] == u_flash_model.JEDEC_ID, $sformatf("FLASH_DATA %08h after 0x9F", value));

    // Erase a field sector
    flash_command(FIELD_SECTOR + 24'h456, 8'd0, 8'h20, "erase", status);
    flash_check(u_flash_model.erases == erases + 1, $sformatf("%0d erases reach the flash, 1 expected",
                                                              u_flash_model.erases - erases));
    same = 1;
    for (int i = 0; i < 256; i++) if (u_flash_model.peek(32'(FIELD_SECTOR) + 32'h100 + i) != 8'hFF) same = 0;
    flash_check(same, "the erased sector reads 0xFF");

    // Program a page
    words.delete();
    for (int w = 0; w < 64; w++)
      words.push_back({page_byte(4 * w), page_byte(4 * w + 1), page_byte(4 * w + 2), page_byte(4 * w + 3)});
    flash_words(FLASH_BUFFER, words, ok);
    flash_check(ok, "64 page buffer words written");
    flash_command(FIELD_SECTOR + 24'h100, 8'(FLASH_BYTES), 8'h02, "program", status);
    flash_check(u_flash_model.programs == programs + 1, $sformatf("%0d programs reach the flash, 1 expected",
                                                                  u_flash_model.programs - programs));
    same = 1;
    for (int i = 0; i < 256; i++)
      if (u_flash_model.peek(32'(FIELD_SECTOR) + 32'h100 + i) != (i < FLASH_BYTES ? page_byte(i) : 8'hFF)) same = 0;
    flash_check(same, $sformatf("the page holds the first %0d bytes of the buffer and the rest stays erased",
                                FLASH_BYTES));

    // Read back into a cleared buffer
    words.delete();
    for (int w = 0; w < 64; w++) words.push_back('0);
    flash_words(FLASH_BUFFER, words, ok);
    flash_check(ok, "page buffer cleared");
    flash_command(FIELD_SECTOR + 24'h100, 8'(FLASH_BYTES), 8'h03, "read", status);
    batch_address.delete();
    for (int w = 0; w < 64; w++) batch_address.push_back(FLASH_BUFFER + 20'(w));
    host_read_batch();
    same = 1;
    for (int w = 0; w < 64; w++)
      if (!batch_ok[w] || batch_value[w] != (w < FLASH_BYTES / 4 ? {page_byte(4 * w), page_byte(4 * w + 1),
                                                                   page_byte(4 * w + 2), page_byte(4 * w + 3)} : '0))
      begin
        if (same) flash_check(0, $sformatf("buffer word %0d reads %08h after the read (ok %0d)", w, batch_value[w],
                                           batch_ok[w]));
        same = 0;
      end
    if (same) flash_check(1, "the page reads back into the buffer");

    // Refused erase of the fallback region
    host_write(REG_FLASH_ADDRESS, {8'd0, FALLBACK_SECTOR}, ok);
    flash_check(ok, "FLASH_ADDRESS of the fallback region written");
    host_write(REG_FLASH_COMMAND, 32'h20, ok);
    flash_check(!ok, "an erase of the fallback region answers err");
    flash_idle(status, ok);
    flash_check(ok && status[1:0] == 2'b10, $sformatf("FLASH_STATUS %08h shows the refusal", status));
    flash_check(u_flash_model.erases == erases + 1 && u_flash_model.peek(32'(FALLBACK_SECTOR)) == 8'h5A,
                "nothing reaches the fallback region");
    flash_check(u_flash_model.errors == errors, $sformatf("%0d SPI protocol errors at the flash",
                                                          u_flash_model.errors - errors));
    $display("flash sequence at crossing %0d: %0d checks, ends at crossing %0d", n, flash_checks,
             current_crossing());
`endif
  endtask

`include "eth_tests.svh"

  // READOUT CHECK
  // Frames are compared in order with readout.txt. Framing faults inside a
  // frame_r reset or a ttc outage, with 64 crossings of margin, are only
  // counted, because the sequenceizer may stop there in any word.
  logic [23:0] expected_readout_number [$];
  longint      readout_window_first [$];   // crossings in which a frame may be cut or lost
  longint      readout_window_last [$];
  byte         expected_readout_kind [$];
  int          expected_readout_line [$];
  int          expected_readout_first [$];
  logic [27:0] expected_readout_words [$];
  int          expected_readout_bcid [$];    // BCID of a U line, -1 when it gives none

  task automatic load_readout();
    int           fd, line_number, code, first;
    logic [27:0]  control;
    string        line, word;
    logic [128:0] number, value;
    logic [64:0]  window_first, window_last;
    bit           ok;
    byte          kind;
    if (!readout_check) return;
    open_file("readout.txt", fd);
    if (fd == 0) return;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      line_number++;

      // Window comment: # L first to last: reason
      if (line.len() > 4 && line.substr(0, 3) == "# L ") begin
        void'(split(line.substr(4, line.len() - 1)));
        window_first = tokens.size() >= 3 ? parse_decimal(tokens[0]) : '0;
        window_last = tokens.size() >= 3 && tokens[2].len() > 1 ? parse_decimal(tokens[2].substr(0, tokens[2].len() - 2))
                                                                : '0;
        if (tokens.size() < 3 || tokens[1] != "to" || !window_first[64] || !window_last[64]) begin
          load_error($sformatf("readout.txt line %0d: cannot read the window '%s'", line_number, line));
          continue;
        end
        readout_window_first.push_back(window_first[63:0]);
        readout_window_last.push_back(window_last[63:0]);
        continue;
      end

      if (split(line) == 0) continue;
      number = parse_hex(tokens[0]);
      kind = 0;
      if (tokens.size() >= 2) begin
        word = tokens[1];
        if (word.len() == 1) kind = word[0];
      end
      ok = number[128] && number[127:24] == 0 &&
           ((kind == "M" || kind == "L") ? tokens.size() == 2 :
            kind == "U" ? tokens.size() == 2 || tokens.size() == 3 : kind == "E" && tokens.size() == 21);
      if (ok && (kind == "E" || kind == "U" && tokens.size() == 3)) begin
        value = parse_hex(tokens[2]);
        if (!value[128] || value[127:12] != 0) ok = 0;
      end
      for (int i = 3; ok && i < tokens.size(); i++) begin
        word = tokens[i];
        value = parse_hex(word);
        if (!value[128] || value[127:28] != 0) ok = 0;
      end
      if (!ok) begin
        load_error($sformatf("readout.txt line %0d: cannot read '%s'", line_number, line));
        continue;
      end
      expected_readout_number.push_back(number[23:0]);
      expected_readout_kind.push_back(kind);
      expected_readout_line.push_back(line_number);
      expected_readout_first.push_back(expected_readout_words.size());
      expected_readout_bcid.push_back(kind == "U" && tokens.size() == 3 ? int'(value[11:0]) : -1);
      for (int i = 3; i < tokens.size(); i++) begin
        value = parse_hex(tokens[i]);
        expected_readout_words.push_back(value[27:0]);
      end
      if (kind == "E") begin
        value = parse_hex(tokens[2]);
        first = expected_readout_first[expected_readout_first.size() - 1];
        control = expected_readout_words[first + 1];
        if (control[27:16] != value[11:0])
          load_error($sformatf("readout.txt line %0d: BCID %s differs from control word 1", line_number, tokens[2]));
      end
    end
    $fclose(fd);
  endtask

  function automatic bit readout_excused(longint time_fs);
    longint n;
    n = nearest_crossing(time_fs);
    foreach (item_kind[i])
      if (item_kind[i] == ITEM_RESET_FRAME_R && n >= item_crossing[i] - 64 && n <= item_crossing[i] + item_a[i] + 64)
        return 1;
    foreach (stop_crossing[i])
      if (n >= stop_crossing[i] - 64 && (i >= start_crossing.size() || n <= start_crossing[i] + 512)) return 1;
    foreach (readout_window_first[i])
      if (n >= readout_window_first[i] && n <= readout_window_last[i]) return 1;
    return 0;
  endfunction

  task automatic compare_readout();
    int          expected_count, received_count, excused, differ, j, next, lost_taken;
    logic [27:0] control;
    logic [11:0] bcid;
    byte         kind;
    string       where;
    $display("readout: %0d framings, %0d events, %0d markers, %0d IDLE words, %0d framing faults",
             u_readout.framings, u_readout.events, u_readout.markers, u_readout.idle_words, readout_faults.size());
    if (!readout_check) begin
      $display("readout not compared (neither +readout=check nor readout_check in scenario.json)");
      return;
    end
    check(u_readout.framings > 0 && u_readout.idle_words > 0, "readout pairs carry readout IDLE words");
    excused = 0;
    foreach (readout_faults[i]) begin
      if (readout_excused(readout_fault_fs[i])) excused++;
      else check(0, $sformatf("readout: %s at %s ps", readout_faults[i], ps_text(readout_fault_fs[i])));
    end
    if (phase_watch) begin
      compare_watched_readout();
      return;
    end
    expected_count = expected_readout_number.size();
    received_count = readout_number.size();
    lost_taken = 0;
    j = 0;
    for (int i = 0; i < expected_count || j < received_count; i++) begin

      // Lost frames
      // A run of L lines takes the received frames that carry one of its
      // numbers, in order, and nothing of them is compared.
      if (i < expected_count && expected_readout_kind[i] == "L") begin
        next = i;
        while (next < expected_count && expected_readout_kind[next] == "L") next++;
        for (int line = i; line < next && j < received_count; line++)
          if (readout_number[j] == expected_readout_number[line]) begin
            j++;
            lost_taken++;
          end
        i = next - 1;
        continue;
      end

      if (j >= received_count) begin
        check(0, $sformatf("readout.txt line %0d: frame %06h not received", expected_readout_line[i],
                           expected_readout_number[i]));
        continue;
      end
      where = $sformatf("readout frame %0d (%06h%s at %s ps)", j, readout_number[j], readout_marker[j] ? " M" : "",
                        ps_text(readout_time_fs[j]));
      if (i >= expected_count) begin
        check(0, $sformatf("%s received after the last line of readout.txt", where));
        j++;
        continue;
      end
      kind = expected_readout_kind[i];
      if (readout_number[j] != expected_readout_number[i] || readout_marker[j] != (kind == "M") && kind != "U") begin
        check(0, $sformatf("%s, readout.txt line %0d expects %06h %c", where, expected_readout_line[i],
                           expected_readout_number[i], kind));
        j++;
        continue;
      end
      differ = -1;
      if (kind == "E")
        for (int w = 17; w >= 0; w--)
          if (readout_words[readout_first[j] + w] != expected_readout_words[expected_readout_first[i] + w]) differ = w;
      check(differ < 0, $sformatf("%s, readout.txt line %0d: word %0d is %07h, expected %07h", where,
                                  expected_readout_line[i], differ,
                                  differ < 0 ? 0 : readout_words[readout_first[j] + differ],
                                  differ < 0 ? 0 : expected_readout_words[expected_readout_first[i] + differ]));

      // An event of a U line must still carry the BCID of its crossing
      if (kind == "U" && !readout_marker[j] && expected_readout_bcid[i] >= 0) begin
        control = readout_words[readout_first[j] + 1];
        bcid = 12'(expected_readout_bcid[i]);
        check(control[27:16] == bcid, $sformatf("%s, readout.txt line %0d: BCID %03h, expected %03h", where,
                                                expected_readout_line[i], control[27:16], bcid));
      end
      j++;
    end
    $display("readout: %0d frames compared with %0d lines, %0d taken by L lines, %0d framing faults inside resets or outages",
             received_count, expected_count, lost_taken, excused);
  endtask

  // CORE PHASE WATCH
  // The model does not know where the edges of a core scan fall, so a case
  // with the watch takes the stretches in which core_phase_ok is low from the
  // board. An accept is judged on its crossing widened by one crossing on
  // each side: wholly inside a low stretch it is unseen, wholly outside it is
  // seen, and across an edge it may be either.
  localparam int PHASE_HIGH = 0;
  localparam int PHASE_LOW  = 1;
  localparam int PHASE_EDGE = 2;

  // The header of an accept that finds the derandomizer empty leaves 3 T +
  // 22 UI after its crossing starts (specification, "Readout latency"). The
  // frame of an accept is taken to leave no earlier than 3 T after its ttc
  // edge, which leaves 22 UI for the core phase and the command sampling.
  // The serializer goes on through a phase loss, so the loss does not delay
  // it. Accepts 20 or more crossings apart keep the
  // derandomizer at one event outside a phase loss.
  localparam longint FRAME_EARLIEST_FS = 3 * CROSSING_FS;
  localparam int     ACCEPT_SPACING    = 20;

  longint phase_low_from_fs [$];
  longint phase_low_until_fs [$];          // -1 while still low
  longint watch_accept [$];                // crossing of every accept of ttc.hex
  int     watch_depth;                     // L0_DEPTH of the accepts, as the readout uses it

  task automatic watch_core_phase();
`ifndef TB_NO_CORE_PHASE_WATCH
    phase_low_from_fs.push_back(0);
    phase_low_until_fs.push_back(-1);
    forever begin
      wait (`TB_CORE_PHASE_OK === 1'b1);
      phase_low_until_fs[phase_low_until_fs.size() - 1] = now_fs();
      wait (`TB_CORE_PHASE_OK !== 1'b1);
      phase_low_from_fs.push_back(now_fs());
      phase_low_until_fs.push_back(-1);
    end
`endif
  endtask

  task automatic load_phase_watch();
    longint first;
    int     line;
    logic [3:0] command;
    logic [17:0][27:0] words;
    if (!phase_watch) return;
    if (!readout_check) load_error("the phase watch judges the readout, which is not compared");
    foreach (item_kind[i])
      if (item_kind[i] <= ITEM_RESET_FRAME_R || item_kind[i] == ITEM_PLL_UNLOCK || item_kind[i] == ITEM_CLOCK_STOP)
        load_error("the phase watch takes no reset, PLL unlock or clock stop");
    if (stop_crossing.size() > 0) load_error("the phase watch takes no ttc outage");

    for (longint n = 0; n < crossings; n++) begin
      command = ttc_command[n];
      if (command[0]) begin
        if (watch_accept.size() > 0 && n - watch_accept[watch_accept.size() - 1] < ACCEPT_SPACING)
          load_error($sformatf("phase watch: the accept at crossing %0d is less than %0d crossings after the one before",
                               n, ACCEPT_SPACING));
        watch_accept.push_back(n);
      end
      if (command[2] && watch_accept.size() > 0)
        load_error($sformatf("phase watch: event counter reset at crossing %0d after the first accept", n));
    end
    if (watch_accept.size() != expected_readout_number.size())
      load_error($sformatf("phase watch: readout.txt has %0d lines for %0d accepts", expected_readout_number.size(),
                           watch_accept.size()));

    foreach (expected_readout_kind[i]) begin
      line = expected_readout_line[i];
      if (expected_readout_kind[i] != "E" && expected_readout_kind[i] != "M") begin
        load_error($sformatf("phase watch: readout.txt line %0d is neither E nor M", line));
        continue;
      end
      if (expected_readout_kind[i] != "E") continue;
      for (int w = 0; w < 18; w++) words[w] = expected_readout_words[expected_readout_first[i] + w];
      if (readout_crc(words) != words[3][7:0])
        load_error($sformatf("phase watch: readout.txt line %0d fails its CRC-8", line));
    end

    // L0_DEPTH
    first = watch_accept.size() > 0 ? watch_accept[0] : crossings;
    watch_depth = 160;
    foreach (item_kind[i])
      if (item_kind[i] == ITEM_WRITE && item_a[i] == REG_L0_DEPTH) begin
        if (item_crossing[i] > first) load_error("phase watch: L0_DEPTH is written after the first accept");
        watch_depth = item_b[i] == 0 ? 1 : item_b[i] > 160 ? 160 : int'(item_b[i]);
      end
  endtask

  function automatic logic [7:0] readout_crc(logic [17:0][27:0] words);
    logic [495:0] data;
    logic [7:0]   crc;
    logic         feedback;
    data = {words[0], words[1], words[2], words[3][27:8], words[4], words[5], words[6], words[7], words[8],
            words[9], words[10], words[11], words[12], words[13], words[14], words[15], words[16], words[17]};
    crc = 8'h00;
    for (int i = 495; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic bit phase_low_at(longint time_fs);
    foreach (phase_low_from_fs[i])
      if (time_fs >= phase_low_from_fs[i] && (phase_low_until_fs[i] < 0 || time_fs < phase_low_until_fs[i]))
        return 1;
    return 0;
  endfunction

  function automatic int phase_around(longint n);
    longint first_fs, last_fs, end_fs;
    bit     touched;
    first_fs = timeline_fs(n - 1);
    last_fs = timeline_fs(n + 2);
    touched = 0;
    foreach (phase_low_from_fs[i]) begin
      end_fs = phase_low_until_fs[i] < 0 ? last_fs : phase_low_until_fs[i];
      if (phase_low_from_fs[i] <= first_fs && end_fs >= last_fs) return PHASE_LOW;
      if (phase_low_from_fs[i] < last_fs && end_fs > first_fs) touched = 1;
    end
    return touched ? PHASE_EDGE : PHASE_HIGH;
  endfunction

  // Readiness of an accept in crossing a that core takes at a time when
  // core_phase_ok is high. The last rise before that time ends the last loss,
  // and the first BC reset that core takes after it opens the ring L0_DEPTH + 2
  // crossings later. A BC reset across an edge may or may not be taken, so it
  // gives the earliest opening, and the first one clear of every edge the
  // latest.
  task automatic ring_opening(input longint a, input longint time_fs, output longint rise_fs,
                              output longint earliest, output longint latest);
    logic [3:0] command;
    rise_fs = 0;
    foreach (phase_low_until_fs[i])
      if (phase_low_until_fs[i] >= 0 && phase_low_until_fs[i] <= time_fs) rise_fs = phase_low_until_fs[i];
    earliest = -1;
    latest = -1;
    for (longint b = nearest_crossing(rise_fs) - 2; b < a && latest < 0; b++) begin
      if (b < 0) continue;
      command = ttc_command[b];
      if (!command[1]) continue;
      case (phase_around(b))
        PHASE_HIGH: if (timeline_fs(b - 1) >= rise_fs) latest = b;
        PHASE_EDGE: if (earliest < 0) earliest = b;
        default: ;
      endcase
    end
    if (earliest < 0) earliest = latest;
  endtask

  // Bit 0: the accept may be served, bit 1: it may be refused
  task automatic accept_outcomes(input int i, input longint time_fs, inout logic [1:0] outcomes, inout string why);
    longint a, rise_fs, earliest, latest;
    a = watch_accept[i];
    ring_opening(a, time_fs, rise_fs, earliest, latest);
    if (earliest >= 0 && a >= earliest + watch_depth + 2 && expected_readout_kind[i] == "E") outcomes[0] = 1;
    if (latest < 0 || a <= latest + watch_depth + 1 || expected_readout_kind[i] == "M") outcomes[1] = 1;
    why = {why, latest < 0 ? $sformatf(" (core_phase_ok rose at crossing %0d, no BC reset taken since)",
                                       nearest_crossing(rise_fs)) :
                             $sformatf(" (core_phase_ok rose at crossing %0d, BC reset at crossing %0d)",
                                       nearest_crossing(rise_fs), latest)};
  endtask

  // Frames are taken in order. The frame of an accept must leave before the
  // earliest frame of the next accept that core may see. An
  // accept that core saw takes the next event number whether or not its
  // frame arrives, and an unseen one takes none.
  task automatic compare_watched_readout();
    int          received, j, next, state, unseen, edges, edge_frames, markers;
    logic [7:0]  refused;
    longint      a, limit, latency, latency_min, latency_max;
    logic [1:0]  outcomes;
    logic [23:0] number;
    logic [17:0][27:0] expected;
    logic [27:0] control;
    int          first, differ;
    string       where, why;

    received = readout_number.size();
    $display("phase watch: core_phase_ok low in %0d stretches after power-on, L0_DEPTH %0d",
             phase_low_from_fs.size() - 1, watch_depth);
    for (int i = 1; i < phase_low_from_fs.size(); i++)
      $display("phase watch: core_phase_ok low from crossing %0d to %0d", nearest_crossing(phase_low_from_fs[i]),
               phase_low_until_fs[i] < 0 ? -1 : nearest_crossing(phase_low_until_fs[i]));
    j = 0;
    number = received > 0 ? expected_readout_number[0] : 24'd0;
    unseen = 0;
    edges = 0;
    edge_frames = 0;
    markers = 0;
    refused = 8'd0;
    latency_min = -1;
    latency_max = -1;
    for (int i = 0; i < watch_accept.size(); i++) begin
      a = watch_accept[i];
      where = $sformatf("accept %0d at crossing %0d", i, a);
      state = phase_around(a);
      if (state == PHASE_LOW) begin
        unseen++;
        continue;
      end
      next = i + 1;
      while (next < watch_accept.size() && phase_around(watch_accept[next]) == PHASE_LOW) next++;
      limit = next < watch_accept.size() ? timeline_fs(watch_accept[next]) + FRAME_EARLIEST_FS
                                         : timeline_fs(crossings + tail);

      // Frame of the accept
      if (state == PHASE_EDGE) begin
        edges++;
        if (j >= received || readout_time_fs[j] >= limit) continue;
        edge_frames++;
      end
      if (j >= received || readout_time_fs[j] >= limit) begin
        check(0, $sformatf("%s: no frame, but core_phase_ok was high around it", where));
        number++;
        continue;
      end
      latency = readout_time_fs[j] - timeline_fs(a);
      if (latency_min < 0 || latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      where = $sformatf("%s, frame %0d (%06h%s at %s ps)", where, j, readout_number[j], readout_marker[j] ? " M" : "",
                        ps_text(readout_time_fs[j]));

      // Event number
      check(readout_number[j] == number, $sformatf("%s: number %06h expected", where, number));
      number = readout_number[j] + 24'd1;

      // Event or marker
      outcomes = 2'b00;
      why = "";
      if (!phase_low_at(timeline_fs(a - 1))) accept_outcomes(i, timeline_fs(a - 1), outcomes, why);
      if (state == PHASE_EDGE) accept_outcomes(i, timeline_fs(a + 2), outcomes, why);
      if (readout_marker[j]) begin
        check(outcomes[1], $sformatf("%s: refused, but the ring is ready%s", where, why));
        markers++;
        refused++;
        j++;
        continue;
      end
      check(outcomes[0], $sformatf("%s: served, but the ring is not ready%s", where, why));

      // Event words, with the number of the board. The refused-accept byte
      // counts the markers since the last event from the byte that event
      // carried, so a marker lost by the receiver fails one event only.
      if (expected_readout_kind[i] == "E") begin
        first = expected_readout_first[i];
        for (int w = 0; w < 18; w++) expected[w] = expected_readout_words[first + w];
        control = readout_words[readout_first[j] + 1];
        check(control[27:16] == expected[1][27:16], $sformatf("%s: BCID %03h, expected %03h, readout.txt line %0d",
                                                              where, control[27:16], expected[1][27:16],
                                                              expected_readout_line[i]));
        expected[0] = {2'b11, 1'b0, readout_number[j], ~^{2'b11, 1'b0, readout_number[j]}};
        expected[1][7:0] = refused;
        expected[3][7:0] = readout_crc(expected);
        differ = -1;
        for (int w = 17; w >= 0; w--) if (readout_words[readout_first[j] + w] != expected[w]) differ = w;
        check(differ < 0, $sformatf("%s: word %0d is %07h, expected %07h, readout.txt line %0d", where, differ,
                                    differ < 0 ? 0 : readout_words[readout_first[j] + differ],
                                    differ < 0 ? 0 : expected[differ], expected_readout_line[i]));
        refused = control[7:0];
      end
      j++;
    end
    for (; j < received; j++)
      check(0, $sformatf("readout frame %0d (%06h at %s ps) has no accept", j, readout_number[j],
                         ps_text(readout_time_fs[j])));
    $display("phase watch: %0d accepts, %0d unseen, %0d at an edge of core_phase_ok (%0d with a frame), %0d frames, %0d markers",
             watch_accept.size(), unseen, edges, edge_frames, received, markers);
    $display("phase watch: frames leave %0d.%03d to %0d.%03d crossings after the ttc edge of their accept",
             latency_min / CROSSING_FS, (latency_min % CROSSING_FS) * 1000 / CROSSING_FS,
             latency_max / CROSSING_FS, (latency_max % CROSSING_FS) * 1000 / CROSSING_FS);
  endtask

  // UNKNOWN OUTPUTS
  // Four-state simulators only: no output other than the released MDIO line
  // may be unknown once the board has had time to come up.
  int  unknown_outputs;
  longint first_unknown;

  task automatic watch_outputs();
    logic [31:0] outputs;
    unknown_outputs = 0;
    first_unknown = -1;
    for (longint n = xcheck_from; n < crossings; n++) begin
      wait_until(timeline_fs(n) + CROSSING_FS / 2);
      outputs = {msg_tx_p, ro_tx_p, led, eth_txd, eth_tx_ctl, eth_mdc, eth_rst_n,
                 flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n};
      if ($isunknown(outputs)) begin
        unknown_outputs++;
        if (first_unknown < 0) first_unknown = n;
      end
    end
  endtask

  // MESSAGE CHECKS
  longint slot_crossing [];
  bit     slot_data [];
  bit     slot_crc [];
  bit     slot_settled [];
  int     unsettled;
  int     slot_of [];
  bit     latency_known;
  longint latency_fs;

  // All messages of a line carry the BCID byte of its crossing.
  function automatic bit bcid_matches(longint n, logic [125:0] message);
    logic [125:0] expected;
    if (n < 0 || n >= crossings + tail) return 0;
    if (expected_kind[n] != "D" && expected_kind[n] != "A") return 0;
    expected = expected_message[n];
    return expected[123:116] == message[123:116];
  endfunction

  // The latency is taken from the first data message whose BCID byte
  // matches a D or A line within 15 crossings before its departure.
  task automatic find_latency();
    longint first, last;
    latency_known = 0;
    foreach (slot_time_fs[i]) begin
      if (!slot_data[i] || !slot_crc[i] || !slot_settled[i]) continue;
      first = nearest_crossing(slot_time_fs[i] - 15 * CROSSING_FS);
      last = nearest_crossing(slot_time_fs[i]);
      for (longint n = last; n >= first; n--) begin
        if (timeline_fs(n) > slot_time_fs[i]) continue;
        if (bcid_matches(n, slot_message[i])) begin
          latency_fs = slot_time_fs[i] - timeline_fs(n);
          latency_known = 1;
          return;
        end
      end
    end
  endtask

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic map_slots();
    logic [125:0] message;
    longint n, offset;
    int     size;
    size = crossings + tail;
    slot_crossing = new[slot_time_fs.size()];
    slot_data = new[slot_time_fs.size()];
    slot_crc = new[slot_time_fs.size()];
    slot_settled = new[slot_time_fs.size()];
    slot_of = new[size];
    unsettled = 0;
    foreach (slot_of[i]) slot_of[i] = -1;
    foreach (slot_time_fs[i]) begin
      message = slot_message[i];
      slot_data[i] = message[125:124] == FRAME_DATA;
      slot_crc[i] = message_crc_ok(slot_message[i]);
      slot_settled[i] = !slot_data[i] || slot_time_fs[i] >= delay_change_fs + 16 * CROSSING_FS;
      if (!slot_settled[i]) unsettled++;
    end
    find_latency();

    // Without any data message, IDLE slots are placed 12 crossings after
    // their crossing, on the phase of the first slot.
    offset = latency_known ? latency_fs : 12 * CROSSING_FS;
    if (!latency_known && slot_time_fs.size() > 0)
      offset = slot_time_fs[0] - timeline_fs(nearest_crossing(slot_time_fs[0] - 12 * CROSSING_FS));

    foreach (slot_time_fs[i]) begin
      n = nearest_crossing(slot_time_fs[i] - offset);
      slot_crossing[i] = n;
      if (n < 0 || n >= size || !slot_settled[i]) continue;
      if (slot_of[n] >= 0) begin
        if (!ttc_stopped(n) && message_check)
          check(expected_kind[n] == "X" || expected_kind[n] == 0, $sformatf("two message slots for crossing %0d", n));
        continue;
      end
      slot_of[n] = i;
    end
  endtask

  // While ttc is stopped the slots follow osc, which drifts against the TTC
  // time line, so a slot may fall to the neighbouring crossing. An I line
  // then takes an IDLE slot of either neighbour, and a second slot on one
  // crossing is not an error.
  function automatic bit idle_beside(longint n);
    logic [125:0] idle_bits;
    idle_bits = idle_message_bits();
    if (!ttc_stopped(n)) return 0;
    if (n > 0 && slot_of[n - 1] >= 0 && slot_message[slot_of[n - 1]] == idle_bits) return 1;
    if (n + 1 < slot_of.size() && slot_of[n + 1] >= 0 && slot_message[slot_of[n + 1]] == idle_bits) return 1;
    return 0;
  endfunction

  int lines_seen [4];
  int lines_failed [4];

  function automatic int kind_index(byte kind);
    if (kind == "D") return 0;
    if (kind == "A") return 1;
    if (kind == "I") return 2;
    return 3;
  endfunction

  task automatic check_messages();
    logic [125:0] idle_bits;
    int           slot;
    bit           ok;
    string        seen;
    idle_bits = idle_message_bits();
    foreach (lines_seen[i]) begin
      lines_seen[i] = 0;
      lines_failed[i] = 0;
    end

    for (longint n = 0; n < crossings + tail; n++) begin
      slot = slot_of[n];
      if (slot < 0) seen = "no slot";
      else seen = $sformatf("%032h", slot_message[slot]);
      case (expected_kind[n])
        "D": ok = slot >= 0 && slot_crc[slot] && slot_message[slot] == expected_message[n];
        "A": ok = slot >= 0 && slot_crc[slot] && matches_expected(n, slot_message[slot]);
        "I": ok = slot >= 0 ? slot_message[slot] == idle_bits : idle_beside(n);
        "X": ok = 1;
        default: ok = 1;
      endcase
      if (expected_kind[n] != 0) begin
        check(ok, $sformatf("crossing %0d %c: expected %032h, seen %s", n, expected_kind[n],
                            expected_message[n], seen));
        lines_seen[kind_index(expected_kind[n])]++;
        if (!ok) lines_failed[kind_index(expected_kind[n])]++;
      end
    end

    $display("expected lines failed: D %0d of %0d, A %0d of %0d, I %0d of %0d, X %0d of %0d",
             lines_failed[0], lines_seen[0], lines_failed[1], lines_seen[1], lines_failed[2], lines_seen[2],
             lines_failed[3], lines_seen[3]);

    foreach (slot_time_fs[i]) begin
      if (slot_crc[i]) continue;
      if (slot_crossing[i] >= 0 && slot_crossing[i] < crossings + tail && expected_kind[slot_crossing[i]] == "X")
        continue;
      if (slot_crossing[i] < expected_first || slot_crossing[i] > expected_last) continue;
      check(0, $sformatf("CRC error in the slot of crossing %0d at %s ps", slot_crossing[i], ps_text(slot_time_fs[i])));
    end
  endtask

  // Two data messages k crossings apart carry BCID bytes k apart, or k + 20
  // apart when an orbit wrap (3,563 to 0) lies between them.
  function automatic bit bcid_follows_crossings(logic [7:0] first, logic [7:0] second, longint distance);
    logic [7:0] step;
    if (distance <= 0 || distance >= ORBIT) return 0;
    step = second - first;
    return step == 8'(distance) || step == 8'(distance + 20);
  endfunction

  task automatic check_latency();
    longint error, worst_error, from_link, link_min, link_max, count;
    longint n;
    logic [125:0] message;
    logic [7:0]   previous_byte;
    longint       previous_crossing;
    int           bcid_breaks;
    int     worst_slot;
    bit     found;

    check(latency_known, "a data message gives the latency");
    if (!latency_known) return;

    worst_error = 0;
    bcid_breaks = 0;
    worst_slot = -1;
    link_min = -1;
    link_max = -1;
    count = 0;
    foreach (slot_time_fs[i]) begin
      if (!slot_data[i] || !slot_crc[i] || !slot_settled[i]) continue;
      n = slot_crossing[i];
      message = slot_message[i];
      if (count > 0 && !bcid_follows_crossings(previous_byte, message[123:116], n - previous_crossing))
        bcid_breaks++;
      previous_byte = message[123:116];
      previous_crossing = n;
      error = absolute(slot_time_fs[i] - timeline_fs(n) - latency_fs);
      if (error > worst_error) begin
        worst_error = error;
        worst_slot = i;
      end
      from_link = slot_time_fs[i] - earliest_word_fs(n);
      if (link_min < 0 || from_link < link_min) link_min = from_link;
      if (from_link > link_max) link_max = from_link;
      count++;
    end
    check(bcid_breaks == 0, $sformatf("BCID byte of every data message follows its crossing (%0d do not)", bcid_breaks));
    check(worst_error <= TOLERANCE_FS,
          $sformatf("latency of %0d data messages within 10 ps (worst %s ps off, crossing %0d)", count,
                    ps_text(worst_error), worst_slot >= 0 ? slot_crossing[worst_slot] : -1));
    check(link_max <= 14 * CROSSING_FS,
          $sformatf("latency from the earliest link at most 14 crossings (largest %s ps)", ps_text(link_max)));

    foreach (disturbance_crossing[e]) begin
      found = 0;
      foreach (slot_time_fs[i]) begin
        if (found || !slot_data[i] || !slot_crc[i] || !slot_settled[i] || slot_crossing[i] <= disturbance_crossing[e])
          continue;
        found = 1;
        error = absolute(slot_time_fs[i] - timeline_fs(slot_crossing[i]) - latency_fs);
        $display("latency after the %s of crossing %0d: first data crossing %0d, %s ps from the ttc_clk edge, %s ps from the earliest link",
                 disturbance_name[e], disturbance_crossing[e], slot_crossing[i],
                 ps_text(slot_time_fs[i] - timeline_fs(slot_crossing[i])),
                 ps_text(slot_time_fs[i] - earliest_word_fs(slot_crossing[i])));
        check(error <= TOLERANCE_FS,
              $sformatf("latency after the %s of crossing %0d (first data crossing %0d, %s ps off)",
                        disturbance_name[e], disturbance_crossing[e], slot_crossing[i], ps_text(error)));
      end
      if (!found)
        check(0, $sformatf("a data message follows the %s of crossing %0d", disturbance_name[e],
                           disturbance_crossing[e]));
    end

    $display("latency %s ps (%0.4f crossings) from the ttc_clk edge of the crossing", ps_text(latency_fs),
             real'(latency_fs) / real'(CROSSING_FS));
    $display("latency from the first bit of the earliest link: %s to %s ps (%0.4f to %0.4f crossings)",
             ps_text(link_min), ps_text(link_max), real'(link_min) / real'(CROSSING_FS),
             real'(link_max) / real'(CROSSING_FS));
  endtask

  // EYE CHECK COUNTS
  // Every enabled pair is checked at its first lock and again after each
  // ttc outage and each reset or PLL unlock of its side.
  task automatic check_eye_counts();
    int trainings [2];
    int fewest;
    trainings[0] = 1 + start_crossing.size();
    trainings[1] = trainings[0];
    foreach (item_kind[i]) begin
      if (item_kind[i] == ITEM_RESET_FRAME_L) trainings[0]++;
      if (item_kind[i] == ITEM_RESET_FRAME_R) trainings[1]++;
      if (item_kind[i] == ITEM_PLL_UNLOCK) trainings[item_a[i] == 1 ? 1 : 0]++;
    end
    fewest = -1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (!link_enable[link]) continue;
      for (int pair = 0; pair < 2; pair++) begin
        check(eye_checks[link][pair] >= trainings[link < LINKS_PER_SIDE ? 0 : 1],
              $sformatf("eye link %0d pair %0d checked at %0d locks, at least %0d expected", link, pair,
                        eye_checks[link][pair], trainings[link < LINKS_PER_SIDE ? 0 : 1]));
        if (fewest < 0 || eye_checks[link][pair] < fewest) fewest = eye_checks[link][pair];
      end
    end
    $display("eye checks: at least %0d locks on every enabled pair, %0d and %0d trainings expected left and right",
             fewest, trainings[0], trainings[1]);
  endtask

  // LATENCY FROM THE LATEST LINK
  // The latest pair sets the read delay, so its figure is the one the pipeline
  // owns. The spread to the earliest pair is the link skew the case ran with.
  function automatic longint latest_word_fs(longint n);
    longint latest, start;
    latest = word_start_fs(0, n);
    for (int pair = 1; pair < 2 * NUM_LINKS; pair++) begin
      start = word_start_fs(pair, n);
      if (start > latest) latest = start;
    end
    return latest;
  endfunction

  task automatic report_latest_link();
    longint n, from_latest, spread, latest_min, latest_max, spread_min, spread_max;
    int     count;
    count = 0;
    foreach (slot_time_fs[i]) begin
      if (!slot_data[i] || !slot_crc[i] || !slot_settled[i]) continue;
      n = slot_crossing[i];
      from_latest = slot_time_fs[i] - latest_word_fs(n);
      spread = latest_word_fs(n) - earliest_word_fs(n);
      if (count == 0 || from_latest < latest_min) latest_min = from_latest;
      if (count == 0 || from_latest > latest_max) latest_max = from_latest;
      if (count == 0 || spread < spread_min) spread_min = spread;
      if (count == 0 || spread > spread_max) spread_max = spread;
      count++;
    end
    if (count == 0) return;
    $display("latency from the first bit of the latest link: %s to %s ps (%0.4f to %0.4f crossings)",
             ps_text(latest_min), ps_text(latest_max), real'(latest_min) / real'(CROSSING_FS),
             real'(latest_max) / real'(CROSSING_FS));
    $display("link skew, earliest to latest first bit: %s to %s ps (%0.4f to %0.4f crossings)",
             ps_text(spread_min), ps_text(spread_max), real'(spread_min) / real'(CROSSING_FS),
             real'(spread_max) / real'(CROSSING_FS));
  endtask

  task automatic write_captured();
    int fd;
    fd = $fopen({output_dir, "/captured.txt"}, "w");
    if (fd == 0) begin
      check(0, $sformatf("cannot write %s/captured.txt", output_dir));
      return;
    end
    foreach (slot_time_fs[i])
      $fwrite(fd, "%s %0d %032h\n", ps_text(slot_time_fs[i]), slot_crossing[i], slot_message[i]);
    $fclose(fd);
  endtask

  // CASE OPTIONS
  // A plusarg wins over the key of the same meaning in scenario.json.

  function automatic string json_value(string text, string key);
    string pattern, value;
    int    position;
    pattern = {"\"", key, "\":"};
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        position = i + pattern.len();
        while (position < text.len() && (text[position] == " " || text[position] == "\"")) position++;
        value = "";
        while (position < text.len() && text[position] != "," && text[position] != "}" &&
               text[position] != "\"" && text[position] != 8'd10) begin
          // Icarus 13 reads string'(text[position]) as a queue element and crashes, so
          // the character is copied with substr.
          value = {value, text.substr(position, position)};
          position++;
        end
        return value;
      end
    return "";
  endfunction

  task automatic read_insertion(string plusarg, int side);
    int offset_ps;
    offset_ps = 0;
    void'($value$plusargs(plusarg, offset_ps));
    if (offset_ps < 0) check(0, $sformatf("insertion offset %0d ps is negative", offset_ps));
    insertion_fs[side] = offset_ps < 0 ? 0 : longint'(offset_ps) * 1000;
  endtask

  task automatic read_scenario_options();
    int          fd, code;
    string       line, text, option;
    logic [64:0] decimal;
    text = "";
    fd = $fopen({stimulus_dir, "/scenario.json"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fgets(line, fd);
        if (code == 0) break;
        text = {text, line};
      end
      $fclose(fd);
    end
    if (!$value$plusargs("host=%s", option)) option = json_value(text, "host");
    use_eth = option == "eth";
    if (option != "" && option != "eth" && option != "port") check(0, $sformatf("unknown host %s", option));
    if (!$value$plusargs("readout=%s", option)) option = json_value(text, "readout_check") == "true" ? "check" : "skip";
    readout_check = option == "check";
    if (option != "check" && option != "skip") check(0, $sformatf("unknown readout option %s", option));
    if (!$value$plusargs("messages=%s", option)) option = json_value(text, "message_check") == "false" ? "skip" : "check";
    message_check = option == "check";
    if (option != "check" && option != "skip") check(0, $sformatf("unknown messages option %s", option));
    if (!$value$plusargs("flash_tests=%s", option)) option = json_value(text, "flash_tests");
    if (option != "" && option != "null") begin
      decimal = parse_decimal(option);
      if (decimal[64]) flash_tests_at = decimal[63:0];
      else check(0, $sformatf("flash_tests needs a crossing, not %s", option));
    end
    if (!$value$plusargs("eye_check=%s", option)) option = json_value(text, "eye_check") == "true" ? "on" : "off";
    eye_check = option == "on";
    if (option != "on" && option != "off") check(0, $sformatf("unknown eye_check option %s", option));
    if (!$value$plusargs("phase_watch=%s", option)) option = json_value(text, "phase_watch") == "true" ? "on" : "off";
    phase_watch = option == "on";
    if (option != "on" && option != "off") check(0, $sformatf("unknown phase_watch option %s", option));
`ifdef TB_NO_CORE_PHASE_WATCH
    if (phase_watch) check(0, "the phase watch needs core_phase_ok of board_core");
`endif
    read_insertion("link_insertion_ps_left=%d", 0);
    read_insertion("link_insertion_ps_right=%d", 1);
`ifdef TB_NO_LINK_EYES
    if (eye_check || insertion_fs[0] != 0 || insertion_fs[1] != 0)
      check(0, "the eye check and the insertion offsets need the DELAYF models of board_top");
`endif
    if (!$value$plusargs("eth_tests=%s", option)) option = json_value(text, "eth_tests");
    if (option != "" && option != "null") begin
      decimal = parse_decimal(option);
      if (decimal[64]) eth_tests_at = decimal[63:0];
      else check(0, $sformatf("eth_tests needs a crossing, not %s", option));
    end
  endtask

  // MAIN
  initial begin
    longint end_fs, limit_fs;
    logic [63:0] value;

    passed = 0;
    failed = 0;
    reported = 0;
    host_done = 0;
    foreach (lag_window[link]) lag_window[link] = 32'h70;
    foreach (injected_last[link]) injected_last[link] = -1;
    foreach (link_disturbed[link]) link_disturbed[link] = 0;
    for (int link = 0; link < NUM_LINKS; link++)
      for (int kind = 0; kind < 3; kind++) injected_count[link][kind] = 0;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) stimulus_dir = ".";
    if (!$value$plusargs("out=%s", output_dir)) output_dir = stimulus_dir;
    if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
    if (!$value$plusargs("tail=%d", tail)) tail = 20;
    if (!$value$plusargs("xcheck_from=%d", xcheck_from)) xcheck_from = 2048;
    if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 40;
    read_scenario_options();
    options_read = 1;
    if ($value$plusargs("board_addr=%h", value)) board_addr = value[3:0];
    u_eth.board_addr = board_addr;
    verbose = $test$plusargs("tb_verbose");
    $display("seed %0d", seed);
    $display("stimulus %s, osc offset %0.3f ppm", stimulus_dir, osc_ppm);
    seed_random(seed);

    load_stimulus();
    if (load_ok) begin
      $display("%0d crossings, %0d expected lines, %0d host items", crossings, expected_lines, item_kind.size());
      stimulus_loaded = 1;
      $display("register access through the %0s, readout %0s", use_eth ? "Ethernet host" : "host port",
               readout_check ? "compared" : "not compared");
      if (eye_check || insertion_fs[0] != 0 || insertion_fs[1] != 0)
        $display("link insertion offset %0d ps left, %0d ps right, eye check %0s", insertion_fs[0] / 1000,
                 insertion_fs[1] / 1000, eye_check ? "on" : "off");
      port_active = !use_eth;
      fork
        run_ttc_clock();
        run_ttc_commands();
        run_osc_clock();
        run_eth_clocks();
        run_host_sequence();
        watch_outputs();
        if (phase_watch) watch_core_phase();
      join_none

      end_fs = timeline_fs(crossings + tail);
      wait_until(end_fs);
      limit_fs = end_fs + 4096 * CROSSING_FS;
      while (!host_done && now_fs() < limit_fs) wait_until(now_fs() + 1000 * CROSSING_FS / 10);
      check(host_done, "register sequence completes");

      map_slots();
      write_captured();
      if (message_check) begin
        check_messages();
        check_latency();
        report_latest_link();
      end else begin
        $display("messages not compared (message_check false in scenario.json or +messages=skip)");
      end
      if (eye_check) check_eye_counts();
      check(unknown_outputs == 0, $sformatf("no unknown output from crossing %0d (%0d crossings, first %0d)",
                                            xcheck_from, unknown_outputs, first_unknown));
      $display("%0d message slots (%0d before the last READ_DELAY change), %0d framings, %0d framing losses",
               slot_time_fs.size(), unsettled, u_rx.framings, u_rx.lost_framings);
      $display("%0d register polls during ttc outages (%0d reads, %0d writes, %0d writes seen late), %0d accesses after resets",
               outage_polls, outage_reads, outage_writes, outage_late_writes, resets_checked);
      $display("%0d read lines checked", reads_checked);
      if (use_eth)
        $display("Ethernet: %0d frames sent, %0d received, %0d requests (%0d dropped), %0d retries, %0d refusals, %0d out of sequence, %0d late answers, %0d writes read back",
                 u_eth.frames_sent, u_eth.frames_received, u_eth.requests_sent, u_eth.requests_dropped,
                 u_eth.retries, u_eth.refusals, u_eth.out_of_sequence, u_eth.stray_responses, eth_resolved);
      if (use_eth)
        $display("Ethernet: %0d answers judged by the protocol rules (%0d malformed, %0d stale boot, %0d from the cache, %0d out of sequence, %0d executed), %0d requests unanswered at Ethernet resets",
                 u_eth.rule_answers, u_eth.rule_count[0], u_eth.rule_count[1], u_eth.rule_count[2], u_eth.rule_count[3],
                 u_eth.rule_count[4], u_eth.rule_unanswered);
      if (use_eth)
        $display("Ethernet: first ARP reply at crossing %0d, %0d exchanges after it, mean %0.2f us, longest %0.2f us",
                 u_eth.up_fs < 0 ? -1 : nearest_crossing(u_eth.up_fs), u_eth.exchanges,
                 u_eth.exchanges == 0 ? 0.0 : real'(u_eth.exchange_total_fs) / real'(u_eth.exchanges) * 1e-9,
                 real'(u_eth.exchange_max_fs) * 1e-9);
      compare_readout();
    end

    if (passed + failed == 0) $display("no check ran");
    $display("%0d passed, %0d failed", passed, failed);
    `TB_EXIT((failed > 0 || passed == 0) ? 1 : 0);
  end

endmodule
