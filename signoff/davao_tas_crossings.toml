# Davao-TAS crossings

# Power manager inputs
[[crossing]]
scheme = "synchroniser"
from = ["pm_sleep_req", "pm_power_good"]
to = ["u_power_sequencer.u_sleep_request_sync.stage1", "u_power_sequencer.u_power_good_sync.stage1"]
reason = "Asynchronous levels from the power manager, each through its own two-flop synchroniser on the fabric clock in the sequencer."

# Test reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 TAP reset, asynchronous by the standard, clears the TAP flops directly. It is released with tms high, so the controller, the instruction, TEST and MBIST registers and tdo keep their reset values at the next tck edge. The lockup flops matter only under SCAN_ALL, and the MBIST status synchronisers refill within the reset's minimum length of 5 tck cycles."

# Domain resets
# The synchronisers are bypassed in test mode, so these entries hold in the
# functional modes only.
[[crossing]]
scheme = "reset"
from = ["line_rst_n", "u_power_sequencer.reset_held"]
to = ["u_clock_control.u_line_reset_sync.stage*", "u_clock_control.u_datapath_line_reset_sync.stage*"]
modes = ["func", "powerdown"]
reason = "Line reset pin and the sequencer's datapath reset clear the two-flop reset synchronisers on the line clock, which release them on that clock."

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_clock_control.u_fabric_reset_sync.stage*", "u_clock_control.u_datapath_fabric_reset_sync.stage*"]
modes = ["func", "powerdown"]
reason = "Fabric reset pin clears the two-flop reset synchronisers on the fabric clock, which release it on that clock. It reaches no other flop: the AHB slave's refuse flops have no reset and take the synchronised reset as data."

# Reset state seen by the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_datapath_line_reset_sync.stage2", "u_clock_control.u_datapath_fabric_reset_sync.stage2", "u_config_sync.line_up"]
to = ["u_clock_control.u_line_up_sync.stage1", "u_clock_control.u_fabric_up_sync.stage1", "u_config_sync.u_line_up_sync.stage1"]
reason = "Out-of-reset levels of one domain, each taken into the other domain by a two-flop synchroniser (line_up_in_fabric, fabric_up_in_line and the configuration's line_up)."

# Sleep and wake controls
[[crossing]]
scheme = "synchroniser"
from = ["u_power_sequencer.datapath_clock_enable", "u_power_sequencer.datapath_drain", "u_datapath.line_idle"]
to = ["u_clock_control.u_clock_enable_sync.stage1", "u_datapath.g_port[*].u_drain_sync.stage1", "u_datapath.u_line_idle_sync.stage1"]
reason = "Sequencer levels into the line domain (clock enable, drain) and the line side's idle level back into the fabric domain, each through a two-flop synchroniser."

# Commit and mailbox handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.commit_held", "u_config_sync.commit_ack", "u_config_sync.mailbox_held", "u_config_sync.line_ack"]
to = ["u_config_sync.u_commit_request_sync.stage1", "u_config_sync.u_commit_ack_sync.stage1", "u_config_sync.u_mailbox_request_sync.stage1", "u_config_sync.u_mailbox_ack_sync.stage1"]
reason = "Request and acknowledge levels of the commit and mailbox handshakes, each through a two-flop synchroniser in the receiving domain."

# Committed configuration
[[crossing]]
scheme = "qualified"
from = ["u_registers.admin_incr_ns", "u_registers.admin_incr_frac", "u_registers.g_port[*].control_value", "u_registers.g_port[*].reserve_value", "u_registers.g_port[*].boundary_value", "u_registers.g_port[*].g_region[*].base_value", "u_registers.g_port[*].g_region[*].words_value", "u_config_sync.commit_step_held"]
to = ["u_config_sync.time_incr_ns", "u_config_sync.time_incr_frac", "u_config_sync.line_cfg", "u_config_sync.time_step"]
gated_by = ["u_config_sync.u_commit_request_sync"]
reason = "Committed registers are held by the register stall from the COMMIT write until the acknowledge has returned. The line copy loads them on its one-cycle copy pulse, which comes while the synchronised commit request is up and before the acknowledge rises, as soon as no list switch settles. That is up to a whole settle (200 line cycles) after the request, or up to the end of a list memory test (5,124 line cycles) when the settle meets one. Only a fabric reset changes them under an open request, and Clocks and resets in the interface specification gives the outcome of a copy in the 2 line cycles before the line side sees the request fall."

[[crossing]]
scheme = "qualified"
from = ["u_registers.offset_lo", "u_registers.offset_hi"]
to = ["u_time_base.*"]
gated_by = ["u_config_sync.u_commit_request_sync"]
reason = "Time offset is a committed register, held by the register stall while a commit is open. The time base adds it only in the time_step cycle, which follows the copy pulse of that commit."

# List switch values
[[crossing]]
scheme = "qualified"
from = ["u_registers.g_port[*].base_lo_value", "u_registers.g_port[*].base_hi_value", "u_registers.g_port[*].length_value"]
to = ["g_scheduler[*].u_gate_scheduler.switch_time", "g_scheduler[*].u_gate_scheduler.switch_entries"]
gated_by = ["u_config_sync.u_mailbox_request_sync"]
reason = "Admin base time and length load into the scheduler only on the switch request of a LIST_COMMIT mailbox write, which follows the synchronised mailbox request. The AHB slave serves one transfer at a time, so no write changes these registers while that mailbox access is open. A fabric reset returns them to their reset values at once. The line side no longer starts a LIST_COMMIT held behind a commit once that commit has been withdrawn, but one that it starts in the 2 line cycles before it sees the mailbox request fall takes the reset values, and Clocks and resets in the interface specification gives that outcome."

# Mailbox request words
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_addr", "u_config_sync.list_wdata", "u_config_sync.list_write"]
to = ["u_config_sync.*", "g_list_memory[*].u_list_memory.*"]
gated_by = ["u_config_sync.u_mailbox_request_sync"]
reason = "Mailbox words are loaded at the fabric side's start and held until the acknowledge has fallen again. The line side decodes them once the synchronised request is up, to hold a LIST_COMMIT behind a commit and from line_start on. The hold is safe in the rising order because the registers raise commit_held at least one fabric cycle before mailbox_held, so the line side sees the commit first. At a fabric reset both requests fall together but can be seen a line cycle apart, so a commit seen falling before its copy keeps the LIST_COMMIT held until the mailbox request is seen falling too. After a copy, the acknowledge keeps it held for a line cycle after the commit request is seen falling, by which time the mailbox request is seen falling as well. The line side decodes the pair, list_addr, list_write and list_wdata live for as long as list_request is up. The list memory takes them when it grants that request. A fabric reset clears the fabric side at once, but the line side withdraws list_request and returns to idle within 6 line cycles of the reset, well inside the minimum reset length of 64 fabric cycles, so the words cannot change under an open list request."

# Mailbox response words
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.line_response", "u_config_sync.line_time_high", "u_config_sync.line_error"]
to = ["u_ahb_slave.*", "u_registers.*"]
gated_by = ["u_config_sync.u_mailbox_ack_sync"]
reason = "Response, time and error words are loaded on the line side no later than the edge at which line_ack rises, whether the access completes or is withdrawn with an error, and change again only at the next line_start or, for a list access withdrawn by a fabric reset, while the fabric side is in reset. The fabric side uses them on mailbox_done, which follows the synchronised acknowledge. hrdata also loads them in the wait cycles before, which the master ignores."

# Window snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.g_port[*].u_tx_aggregator.request", "u_datapath.g_port[*].u_tx_aggregator.acknowledge"]
to = ["u_datapath.g_port[*].u_tx_aggregator.u_request_sync.stage1", "u_datapath.g_port[*].u_tx_aggregator.u_acknowledge_sync.stage1"]
reason = "Snapshot request toggle into the line domain and its acknowledge back into the fabric domain, each through a two-flop synchroniser."

[[crossing]]
scheme = "qualified"
from = ["u_datapath.g_port[*].u_tx_aggregator.held_open", "u_datapath.g_port[*].u_tx_aggregator.held_close", "u_datapath.g_port[*].u_tx_aggregator.held_longest"]
to = ["u_datapath.g_port[*].u_tx_aggregator.first_*"]
gated_by = ["u_datapath.g_port[*].u_tx_aggregator.u_acknowledge_sync"]
reason = "Window figures are captured on the line side while the synchronised request differs from the acknowledge, then held. The fabric side scans them only once the synchronised acknowledge equals its request, and toggles the request again after the scan. first_valid marks only the scan cycles."

# Descriptor FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.g_port[*].u_tx_aggregator.g_class[*].u_descriptor_fifo.write_gray", "u_datapath.g_port[*].u_tx_aggregator.g_class[*].u_descriptor_fifo.read_gray"]
to = ["u_datapath.g_port[*].u_tx_aggregator.g_class[*].u_descriptor_fifo.g_pointer_sync[*].*.stage1"]
reason = "Gray write and read pointers of the descriptor FIFO, one two-flop synchroniser per bit in the other domain. A fabric reset alone clears the write pointer at once, while the read pointer clears only when fabric_up falls, and fabric_up comes through its own synchroniser and a copy register. Either synchroniser can capture the reset a line edge before the other. The line side therefore registers the synchronised write pointer twice more before its empty compare, so the cleared pointer reaches the selector no earlier than the edge at which the selector's fabric_up falls, and the selector's head register, which samples both, never takes the stale descriptor."

[[crossing]]
scheme = "qualified"
from = ["u_datapath.g_port[*].u_tx_aggregator.g_class[*].u_descriptor_fifo.g_entry[*].entry_data"]
to = ["u_datapath.g_port[*].u_tx_merge.*", "u_datapath.g_port[*].u_tx_selector.*"]
gated_by = ["u_datapath.g_port[*].u_tx_aggregator.g_class[*].u_descriptor_fifo.g_pointer_sync[*].u_write_to_read"]
reason = "Descriptor FIFO entries are written before the Gray write pointer moves and are not written again until the read pointer has passed them. The line side selects an entry by its read pointer and uses it only while the synchronised write pointer, registered twice more, shows it written."

# Marker FIFOs
# The binary and Gray pointers share their top bit, which synthesis keeps
# under the Gray name for the write pointer and under the binary name for the
# read pointer.
[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.g_port[*].u_rx_reassembly.u_marker_fifo.write_gray", "u_datapath.g_port[*].u_rx_reassembly.u_marker_fifo.read_*"]
to = ["u_datapath.g_port[*].u_rx_reassembly.u_marker_fifo.g_pointer_sync[*].*.stage1"]
reason = "Gray write and read pointers of the frame-end marker FIFO, one two-flop synchroniser per bit in the other domain. The top bit of the Gray read pointer equals that of the binary count, and synthesis keeps the merged register under either name (read_gray[4] or read_binary[4]), so read_* names the read side."

[[crossing]]
scheme = "qualified"
from = ["u_datapath.g_port[*].u_rx_reassembly.u_marker_fifo.g_entry[*].entry_data"]
to = ["u_datapath.u_rx_egress.*"]
gated_by = ["u_datapath.g_port[*].u_rx_reassembly.u_marker_fifo.g_pointer_sync[*].u_write_to_read"]
reason = "Marker FIFO entries are written before the Gray write pointer moves and are not written again until the read pointer has passed them. The egress selects an entry by its read pointer and uses it only with marker_valid, which follows the synchronised write pointer through one more register."

# Buffer counts
[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.g_port[*].u_tx_selector.release_gray", "u_datapath.g_port[*].u_rx_reassembly.written_gray", "u_datapath.u_rx_egress.read_gray", "u_datapath.g_port[*].u_rx_reassembly.pop_*"]
to = ["u_datapath.g_port[*].u_tx_aggregator.g_class[*].g_release_sync[*].u_release_sync.stage1", "u_datapath.u_rx_egress.g_region[*].g_written_sync[*].u_written_sync.stage1", "u_datapath.g_port[*].u_rx_reassembly.g_region[*].g_read_sync[*].u_read_sync.stage1", "u_datapath.g_port[*].u_rx_reassembly.g_pop_sync[*].u_pop_sync.stage1"]
reason = "Gray counts that step by one per cycle (buffer release, received words, egress reads, markers taken), one two-flop synchroniser per bit. The top bit of pop_gray equals that of pop_count, and synthesis keeps the merged register under either name, so pop_* names the markers taken."

# Memory BIST requests
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.mbist_list_run", "u_registers.mbist_buffer_run", "u_tap.mbist_run"]
to = ["u_list_run_fabric_sync.stage1", "u_buffer_run_fabric_sync.stage1", "u_list_run_tck_sync.stage1", "u_buffer_run_tck_sync.stage1"]
reason = "Run request levels from the registers and from the TAP, each through its own two-flop synchroniser on the line clock."

# Memory BIST status
[[crossing]]
scheme = "synchroniser"
from = ["u_list_mbist.done", "u_list_mbist.fail"]
to = ["u_registers.u_list_*_sync.stage1", "u_tap.g_status_sync[*].u_status_sync.stage1"]
reason = "Done and fail levels of the list test, each through a two-flop synchroniser on the fabric clock and on tck."

[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.u_buffer_mbist.done", "u_datapath.u_buffer_mbist.fail"]
to = ["u_registers.u_buffer_*_sync.stage1", "u_tap.g_status_sync[*].u_status_sync.stage1"]
gated_by = ["u_power_sequencer.clamp_open"]
reason = "Done and fail levels of the buffer test, each through a two-flop synchroniser on the fabric clock and on tck. The isolation clamp ahead of them moves only while the datapath clocks are stopped, so one input of the AND changes at a time."

# Buffer test read data
[[crossing]]
scheme = "other"
from = ["u_datapath.g_port[*].u_receive_buffer.u_macro.B_DOUT"]
to = ["u_datapath.u_buffer_mbist.g_compare[*].*"]
reason = "The group terms are clocked only while a buffer test runs (active or flushing). For that whole time B_BIST_EN holds the receive buffer on its BIST clock, which is line_clk, so B_DOUT is launched on the clock that reads it."

# Isolation clamp
[[crossing]]
scheme = "other"
from = ["u_power_sequencer.clamp_open"]
to = ["g_list_memory[*].u_list_memory.*", "u_tap.g_status_sync[*].u_status_sync.stage1"]
reason = "The clamps close four fabric cycles after the datapath clocks stop, and open only while the drain request holds the datapath idle after its reset. Template requests are low on both sides of the clamp as it moves, so the list memory's request registers load 0. Its address registers can take the clamped value in any cycle, but the arbiter reads them only while the request register is set, and the buffer test status goes on into synchronisers."

[[crossing]]
scheme = "qualified"
from = ["u_power_sequencer.clamp_open"]
to = ["u_config_sync.line_response"]
gated_by = ["u_config_sync.u_mailbox_request_sync"]
reason = "The statistics and verify-state clamps ahead of the mailbox response move only with no statistics or PORT_STATUS mailbox access open. The sequencer stops the datapath clocks, four cycles ahead of the clamps, only in a fabric cycle with none open, and from that cycle until the acknowledge falls after wake the registers refuse statistics and answer PORT_STATUS themselves. line_response loads these words only on line_start or at the end of a statistics read, after the synchronised request."

[[crossing]]
scheme = "other"
from = ["u_power_sequencer.g_clamp_copy[*].u_clamp_copy.u_flop"]
to = ["gmii*_txd", "gmii*_tx_en"]
reason = "GMII clamp copies close only after the datapath clocks have stopped with gmiiN_tx_en low after the drain, and open only while the drain request holds the port idle after its reset. gmiiN_tx_en therefore stays low as the clamp moves, and gmiiN_txd may only fall to 0 while it is low."
