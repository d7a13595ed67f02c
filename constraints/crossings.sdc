# Crossings between the clocks

proc faster_period {first second} {
    expr {min([get_property [get_clocks $first] period], [get_property [get_clocks $second] period])}
}

# A toggle handshake between two domains holds its data in the sender until
# the acknowledge returns, so the data and both toggles only have to arrive
# within the faster clock's period, whatever the phase of the two clocks.
proc bound_handshake {sender_clock sender receiver_clock receiver} {
    set data_from [get_cells $sender.data\[*]
    set data_to [get_pins $receiver.data\[*/D]
    set request_from [get_cells $sender.req*]
    set request_to [get_pins $receiver.u_req_sync.stage\[0\]*/D]
    set acknowledge_from [get_cells $receiver.ack*]
    set acknowledge_to [get_pins $sender.u_ack_sync.stage\[0\]*/D]

    # In shift both sides run on tck_scan. scan_en is held at 1 there, so
    # every flop takes SI and no D pin below captures anything. The scan
    # shift simulation checks the SE pin of every chained flop at each shift
    # edge.
    if {$sender_clock eq $receiver_clock} {
        if {$::constraint_mode eq "shift"} {
            # held data into the receiver's capture register, not captured in shift
            set_false_path -hold -from $data_from -to $data_to
            # request toggle into the receiver's synchronizer, not captured in shift
            set_false_path -hold -from $request_from -to $request_to
            # acknowledge toggle into the sender's synchronizer, not captured in shift
            set_false_path -hold -from $acknowledge_from -to $acknowledge_to
        }
        return
    }
    set period [faster_period $sender_clock $receiver_clock]

    # held data into the receiver's capture register
    set_max_delay $period -ignore_clock_latency -from $data_from -to $data_to
    # no hold check between unrelated clocks
    set_false_path -hold -from $data_from -to $data_to
    # request toggle into the receiver's synchronizer
    set_max_delay $period -ignore_clock_latency -from $request_from -to $request_to
    # no hold check between unrelated clocks
    set_false_path -hold -from $request_from -to $request_to
    # acknowledge toggle into the sender's synchronizer
    set_max_delay $period -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
    # no hold check between unrelated clocks
    set_false_path -hold -from $acknowledge_from -to $acknowledge_to
}

# configuration and status between the ring node and both fast domains
bound_handshake $ring_side u_ring_node.u_dsp_config_tx $dsp_side u_ring_node.u_dsp_config_rx
bound_handshake $ring_side u_ring_node.u_smp_config_tx $smp_side u_ring_node.u_smp_config_rx
bound_handshake $smp_side u_ring_node.u_smp_status_tx $ring_side u_ring_node.u_smp_status_rx
bound_handshake $dsp_side u_ring_node.u_dsp_status_tx $ring_side u_ring_node.u_dsp_status_rx

# window events, predictions and buffer releases between placer and sequencer
foreach group {0 1} {
    set placer u_placer.u_group$group
    set sequencer u_sequencer.g_channel\[$group\]
    bound_handshake $smp_side $placer.u_event_tx $dsp_side $sequencer.u_event
    bound_handshake $dsp_side $sequencer.u_prediction $smp_side $placer.u_prediction_rx
    bound_handshake $dsp_side $sequencer.u_release $smp_side $placer.u_release_rx
}

# reset synchronizers
# The resets are asynchronous and enter every domain through a reset
# synchronizer, which only needs the release within the faster period of
# clk_dsp, on which their delay is given, and the synchronizer's clock.
set tree_clocks [lsort -unique [list $dsp_side $smp_side $ring_side]]
foreach target $tree_clocks {
    set period [faster_period clk_dsp $target]
    # asynchronous resets into the synchronizers of this clock
    set_max_delay $period -ignore_clock_latency -from [get_ports rst_*] -to [get_clocks $target]
    # no hold check on an asynchronous reset
    set_false_path -hold -from [get_ports rst_*] -to [get_clocks $target]
}

# test ports
set test_period [get_property [get_clocks tck_scan] period]
if {$constraint_mode ne "func"} {
    foreach target {clk_dsp clk_smp} {
        # test_pulses is set while the chains shift and held through the
        # capture, so the pulse counters have a whole tck_scan period for it.
        set_max_delay $test_period -ignore_clock_latency -from [get_ports test_pulses] -to [get_clocks $target]
        # no hold check on a static input
        set_false_path -hold -from [get_ports test_pulses] -to [get_clocks $target]
    }
}
foreach target $tree_clocks {
    if {$target eq "tck_scan"} {
        continue
    }
    # The chains shift on tck_scan alone. Where a tree carries another
    # clock, scan_en is low and these paths carry no data.
    set_max_delay $test_period -ignore_clock_latency -from [get_ports scan_in[*]] -to [get_clocks $target]
    # no hold check on a path that carries no data
    set_false_path -hold -from [get_ports scan_in[*]] -to [get_clocks $target]
    # last flop of a chain into the scan output, also idle in this mode
    set_max_delay $test_period -ignore_clock_latency -from [get_clocks $target] -to [get_ports scan_out[*]]
    # no hold check on a path that carries no data
    set_false_path -hold -from [get_clocks $target] -to [get_ports scan_out[*]]
}
