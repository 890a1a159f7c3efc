# crossings of the four-lane block, whose transceiver stands in the top as u_xcvr

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_reg_n"]
reason = "the reset pins reach only the first stages of reset_sync and crossing_reset chains, which retime both assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcvr.u_lane[*].u_lane.u_rx.u_fifo.read_gray", "u_xcvr.u_lane[*].u_lane.u_rx.u_fifo.write_gray", "u_xcvr.u_lane[*].u_lane.u_tx.u_fifo.read_gray", "u_xcvr.u_lane[*].u_lane.u_tx.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcvr.u_lane[*].u_lane.u_csr.u_core_snapshot.request_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_core_snapshot.served_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_link_snapshot.request_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_link_snapshot.served_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_rx_cancel.request_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_rx_cancel.served_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_rx_update.request_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_rx_update.served_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_tx_cancel.request_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_tx_cancel.served_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_tx_update.request_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.u_tx_update.served_toggle"]
reason = "request and acknowledge toggles of the configuration updates, their cancels and the counter snapshots"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcvr.u_lane[*].u_lane.u_csr.g_irq_event[*].g_core.u_event_sync.event_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.g_irq_event[*].g_core.u_event_sync.seen_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.g_irq_event[*].g_link.u_event_sync.event_toggle", "u_xcvr.u_lane[*].u_lane.u_csr.g_irq_event[*].g_link.u_event_sync.seen_toggle"]
reason = "interrupt events carried as toggles with an acknowledge toggle back"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcvr.u_lane[*].u_lane.u_rx.u_aligner.rx_sync", "u_xcvr.u_lane[*].u_lane.u_rx.u_timing.locked", "u_xcvr.u_lane[*].u_lane.u_tx.u_framer.tx_active"]
reason = "status levels RX_SYNC, RX_LOCKED and TX_ACTIVE, each from one flop"

[[crossing]]
scheme = "qualified"
from = ["u_xcvr.u_lane[*].u_lane.u_rx.u_fifo.entry", "u_xcvr.u_lane[*].u_lane.u_tx.u_fifo.storage"]
reason = "FIFO entries are written before their Gray write pointer crosses and read only after it has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcvr.u_lane[*].u_lane.u_csr.rx_held"]
to = ["u_xcvr.u_lane[*].u_lane.u_csr.u_link_rx_enable_sync.stage1"]
reason = "RX_EN reaches the link domain as a level through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcvr.u_reg_held_reset.later"]
to = ["u_xcvr.u_lane[*].u_lane.u_csr.u_held_reset_sync.stage1"]
reason = "the held configuration's reset reaches the core domain as a level through a sync_bit, after the held copies have cleared"

[[crossing]]
scheme = "qualified"
from = ["u_xcvr.u_lane[*].u_lane.u_csr.rx_held", "u_xcvr.u_lane[*].u_lane.u_csr.tx_held", "u_xcvr.u_lane[*].u_lane.u_csr.rx_force_held", "u_xcvr.u_lane[*].u_lane.u_csr.tx_force_held"]
reason = "held configuration, stable from before the update toggle is sent until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_xcvr.u_lane[*].u_lane.u_csr.link_snapshot", "u_xcvr.u_lane[*].u_lane.u_csr.rx_snapshot", "u_xcvr.u_lane[*].u_lane.u_csr.tx_snapshot"]
to = ["u_xcvr.u_bridge.csr_rdata"]
reason = "counter snapshots, taken before the served toggle is returned and read only after it has arrived"
