# ETH
# Ethernet MAC, network stack, MDIO and register node. Products go to
# $(BUILD)/eth.

ETH_BUILD  := $(BUILD)/eth
ETH_PKG    := rtl/board_pkg.sv rtl/cdc.sv rtl/eth_pkg.sv
ETH_OWN    := rtl/eth_rgmii_rx.sv rtl/eth_rgmii_tx.sv rtl/eth_rx_check.sv rtl/eth_read_ahead.sv rtl/eth_frame_fifo.sv \
              rtl/eth_stack.sv rtl/eth_mac_tx.sv rtl/eth_mdio.sv rtl/eth_regs.sv rtl/eth_mac.sv rtl/eth_port.sv
ETH_RTL    := $(ETH_PKG) $(ETH_OWN)
ETH_MODELS := sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv
ETH_TB     := tests/unit/eth/tb_eth.sv
ETH_BB      = $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
ETH_SUMMARY_OK = grep -qE '^[0-9]+ passed, 0 failed$$'

# The simulation runs in about a second, so the C++ is compiled without
# optimization to keep the build under a minute.
ETH_VERILATOR = verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-ZERODLY -CFLAGS -O0 --top-module tb_eth -o tb_eth

.PHONY: unit-eth unit-eth-mutants lint-eth synth-eth ooc-eth

# UNIT TEST
# Two runs of one testbench: the PHY model on its own receive clock, and the
# transmit pins looped back into the receiver.
$(ETH_BUILD)/verilator/tb_eth: $(ETH_RTL) $(ETH_MODELS) $(ETH_TB)
	rm -rf $(ETH_BUILD)/verilator && mkdir -p $(ETH_BUILD)/verilator
	$(ETH_VERILATOR) --Mdir $(ETH_BUILD)/verilator $(ETH_RTL) $(ETH_MODELS) $(ETH_TB) \
	  > $(ETH_BUILD)/verilator_build.log 2>&1 || { tail -30 $(ETH_BUILD)/verilator_build.log; exit 1; }

unit-eth: $(ETH_BUILD)/verilator/tb_eth
	@for run in phy loopback; do \
	  log=$(ETH_BUILD)/unit_$$run.log; \
	  timeout 120 $(ETH_BUILD)/verilator/tb_eth $$( [ $$run = loopback ] && echo +loopback ) > $$log 2>&1; \
	  status=$$?; echo "$$run: $$(grep -E '^[0-9]+ passed' $$log)"; \
	  grep -m10 FAIL $$log; \
	  test $$status -eq 0 && $(ETH_SUMMARY_OK) $$log || exit 1; \
	done

# PLANTED FAULTS
# Each mutant is a copy of the RTL with one fault, which the unit test must
# catch in one of its two runs.
ETH_MUTANTS ?= fcs_ignored no_broadcast arp_padding ip_checksum icmp_update short_pad short_gap \
               send_length mdio_late window_alias fifo_reset snapshot_copy phy_power_on \
               fifo_full_reset phy_pulse_level phy_pulse_short response_core_reset mdio_core_reset

unit-eth-mutants:
	@rm -rf $(ETH_BUILD)/mutants
	@for mutant in $(ETH_MUTANTS); do \
	  dir=$(ETH_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp $(ETH_RTL) $$dir/rtl/; \
	  case $$mutant in \
	    fcs_ignored)   sed -i "s/|| receive_error || crc != CRC_RESIDUE;/|| receive_error;/" $$dir/rtl/eth_rx_check.sv ;; \
	    no_broadcast)  sed -i "s/if (rx_data != 8'hFF)    mac_broadcast <= 1'b0;/mac_broadcast <= 1'b0;/" $$dir/rtl/eth_rx_check.sv ;; \
	    arp_padding)   sed -i "s/if (position == 12'd17 \&\& is_ip) begin/if (position == 12'd17) begin/" $$dir/rtl/eth_rx_check.sv ;; \
	    ip_checksum)   sed -i "s/4'd3:    sum_term = 16'h4000;/4'd3:    sum_term = 16'h0000;/" $$dir/rtl/eth_stack.sv ;; \
	    icmp_update)   sed -i "s/16'hF7FF)/16'hF7FE)/" $$dir/rtl/eth_stack.sv ;; \
	    short_pad)     sed -i "s/if (length == 6'd59) state <= TX_FCS;/if (length == 6'd58) state <= TX_FCS;/" $$dir/rtl/eth_mac_tx.sv ;; \
	    short_gap)     sed -i "s/GAP_CYCLES = 12;/GAP_CYCLES = 10;/" $$dir/rtl/eth_mac_tx.sv ;; \
	    send_length)   sed -i "s/{5'd0, fill_count} + 16'd1 == (fill_first ? udp_tx_length : send_length)/1'b1/" $$dir/rtl/eth_stack.sv ;; \
	    mdio_late)     sed -i "s/reading \&\& bit_index >= 6'd48)/reading \&\& bit_index >= 6'd49)/" $$dir/rtl/eth_mdio.sv ;; \
	    window_alias)  sed -i "s/request.addr\[19:6\] == WINDOW_BASE\[19:6\]/request.addr[19:7] == WINDOW_BASE[19:7]/" $$dir/rtl/eth_regs.sv ;; \
	    fifo_reset)    sed -i "s/assign read_reset  = read_rst | read_other_reset;/assign read_reset  = read_rst;/" $$dir/rtl/eth_frame_fifo.sv ;; \
	    snapshot_copy) sed -i "s/if (!snap_copied) counter_hold <= counters;/if (1'b0) counter_hold <= counters;/" $$dir/rtl/eth_stack.sv ;; \
	    phy_power_on)  sed -i "s/if (rst_por) *hold_count <= '0;/if (rst_por) hold_count <= {1'b1, {POWER_ON_BITS{1'b0}}};/" $$dir/rtl/eth_regs.sv ;; \
	    fifo_full_reset)     sed -i "s/if (write_reset) write_full <= 1'b1;/if (write_reset) write_full <= 1'b0;/" $$dir/rtl/eth_frame_fifo.sv ;; \
	    phy_pulse_level)     sed -i "s/else if (phy_hold) *hold_count/else if (phy_hold \&\& !phy_pulse) hold_count/" $$dir/rtl/eth_regs.sv ;; \
	    phy_pulse_short)     sed -i "s/else if (write_phy \&\& write_value\[0\]) hold_count <= '0;/else if (write_phy \&\& write_value[0]) hold_count <= {2'b01, {(POWER_ON_BITS - 1){1'b0}}};/" $$dir/rtl/eth_regs.sv ;; \
	    response_core_reset) sed -i "/RESPONSE/,\$$ s/rst_por/rst/g" $$dir/rtl/eth_regs.sv ;; \
	    mdio_core_reset)     sed -i "s/.clk(clk), .rst(rst_por), .start(mdio_start),/.clk(clk), .rst(rst), .start(mdio_start),/" $$dir/rtl/eth_regs.sv ;; \
	    *) echo "mutant $$mutant: unknown"; exit 1 ;; \
	  esac; \
	  changed=0; for file in $(ETH_RTL); do cmp -s $$file $$dir/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  $(ETH_VERILATOR) --Mdir $$dir/obj $(addprefix $$dir/,$(ETH_RTL)) $(ETH_MODELS) $(ETH_TB) \
	    > $$dir/build.log 2>&1 || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  timeout 120 $$dir/obj/tb_eth > $$dir/run_phy.log 2>&1; phy=$$?; \
	  timeout 120 $$dir/obj/tb_eth +loopback > $$dir/run_loopback.log 2>&1; loop=$$?; \
	  if [ $$phy -eq 0 ] && [ $$loop -eq 0 ] && $(ETH_SUMMARY_OK) $$dir/run_phy.log && $(ETH_SUMMARY_OK) $$dir/run_loopback.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(cat $$dir/run_phy.log $$dir/run_loopback.log | grep -m1 FAIL)"; \
	  fi; \
	done

# LINT
# Any warning in an Ethernet file fails. The shared package and crossing
# cells are linted by their owners.
lint-eth:
	@test -f "$(ETH_BB)" || { echo "lint-eth: ECP5 black boxes not found"; exit 1; }
	@mkdir -p $(ETH_BUILD)/lint
	verilator --lint-only -Wall --top-module eth_port tests/lint/waivers.vlt $(ETH_BB) $(ETH_RTL) \
	  > $(ETH_BUILD)/lint/eth_port.log 2>&1 || { cat $(ETH_BUILD)/lint/eth_port.log; exit 1; }

# SYNTHESIS
# Two DP16KD (receive frame buffer and send buffer), no latch.
$(ETH_BUILD)/synth/eth_port.json: $(ETH_RTL)
	@test -f "$(ETH_BB)" || { echo "synth-eth: ECP5 black boxes not found"; exit 1; }
	@mkdir -p $(ETH_BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(ETH_BUILD)/synth/eth_port.log -p "read_slang --top eth_port \
	  -v $(ETH_BB) --empty-blackboxes $(ETH_RTL); synth_ecp5 -top eth_port \
	  -json $@.tmp; tee -q -o $(ETH_BUILD)/synth/eth_port.stat stat" > /dev/null
	mv $@.tmp $@

synth-eth: $(ETH_BUILD)/synth/eth_port.json
	@grep -qE "^ +2 +DP16KD$$" $(ETH_BUILD)/synth/eth_port.stat || { echo "synth-eth: not 2 DP16KD"; exit 1; }
	@! grep -qiE "latch" $(ETH_BUILD)/synth/eth_port.stat || { echo "synth-eth: latch inferred"; exit 1; }
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|PFUMX|L6MUX21|IDDRX1F|ODDRX1F)$$" $(ETH_BUILD)/synth/eth_port.stat

# OUT-OF-CONTEXT TIMING
# eth_mac without the RGMII cells, which need pins. eth_tx and eth_rx must
# reach 167 MHz, a third above 125 MHz, and the register node in core is held
# to the same target, which is above the 160 MHz of the core units.
ETH_OOC_FREQ := 167

$(ETH_BUILD)/ooc/eth_mac.json: $(ETH_RTL)
	@mkdir -p $(ETH_BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(ETH_BUILD)/ooc/synth.log -p "read_slang --top eth_mac $(ETH_RTL); \
	  synth_ecp5 -top eth_mac -json $@.tmp; tee -q -o $(ETH_BUILD)/ooc/eth_mac.stat stat" > /dev/null
	mv $@.tmp $@

ooc-eth: $(ETH_BUILD)/ooc/eth_mac.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(ETH_OOC_FREQ) --seed 1 \
	  --threads 1 --json $< --report $(ETH_BUILD)/ooc/report.json -l $(ETH_BUILD)/ooc/pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $(ETH_BUILD)/ooc/pnr.log | tail -6; exit 1; }
	python3 tests/unit/eth/ooc_check.py $(ETH_BUILD)/ooc/pnr.log $(ETH_OOC_FREQ) tx_clk rx_clk core_clk
	@grep -E "(TRELLIS_(COMB|FF|RAMW)|DP16KD):" $(ETH_BUILD)/ooc/pnr.log | tail -4
