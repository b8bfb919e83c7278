# Mutants of the charge floor (ECO 3): each line is FILE|ORIGINAL|REPLACEMENT|NAME
# readout: the split compare
rtl/peak_readout.sv|arrived.sum[SUM_BITS-1:4] > charge_min_held[SUM_BITS-1:4]|arrived.sum[SUM_BITS-1:4] >= charge_min_held[SUM_BITS-1:4]|high_above_or_equal
rtl/peak_readout.sv|arrived.sum[SUM_BITS-1:4] == charge_min_held[SUM_BITS-1:4]|arrived.sum[SUM_BITS-1:4] <= charge_min_held[SUM_BITS-1:4]|high_equal_or_below
rtl/peak_readout.sv|arrived.sum[3:0] >= charge_min_held[3:0]|arrived.sum[3:0] > charge_min_held[3:0]|low_strict
rtl/peak_readout.sv|arrived.sum[3:0] >= charge_min_held[3:0]|arrived.sum[3:0] <= charge_min_held[3:0]|low_compare_reversed
rtl/peak_readout.sv|(floor_high_equal && floor_low_met)|(floor_high_equal)|low_half_ignored
rtl/peak_readout.sv|(floor_high_equal && floor_low_met)|(floor_low_met)|high_equal_ignored
rtl/peak_readout.sv|(point.count >= threshold_held) && floor_met;|(point.count >= threshold_held);|floor_ignored
rtl/peak_readout.sv|(point.count >= threshold_held) && floor_met;|(point.count >= threshold_held) && !floor_met;|floor_inverted
# readout: the operands
rtl/peak_readout.sv|arrived.sum[3:0] >= charge_min_held[3:0]|arrived.count[3:0] >= charge_min_held[3:0]|low_half_of_count
rtl/peak_readout.sv|arrived.sum[SUM_BITS-1:4] == charge_min_held[SUM_BITS-1:4]|result.sum[SUM_BITS-1:4] == charge_min_held[SUM_BITS-1:4]|high_equal_a_result_late
rtl/peak_readout.sv|arrived.sum[3:0] >= charge_min_held[3:0]|arrived.sum[3:0] >= charge_min[3:0]|low_unheld
# readout: the held copy and the working threshold
rtl/peak_readout.sv|      charge_min_held <= charge_min;|      charge_min_held <= charge_min_held;|copy_never
rtl/peak_readout.sv|      charge_min_held <= charge_min;|    end begin      charge_min_held <= charge_min;|copy_every_cycle
rtl/peak_readout.sv|(threshold == '0 && charge_min != '0) ? COUNT_BITS'(1) : threshold;|threshold;|working_threshold_as_written
rtl/peak_readout.sv|(threshold == '0 && charge_min != '0) ? COUNT_BITS'(1) : threshold;|(threshold == '0) ? COUNT_BITS'(1) : threshold;|working_threshold_from_1_at_floor_0
# register file: write, reset and read-back
rtl/register_file.sv|      charge_min <= '0;|      charge_min <= 8'h01;|reset_to_1
rtl/register_file.sv|      charge_min <= '0;|      charge_min <= charge_min;|reset_lost
rtl/register_file.sv|        REG_CHARGE_MIN: charge_min <= held_data[SUM_BITS-1:0];|        8'h31: charge_min <= held_data[SUM_BITS-1:0];|write_at_0x31
rtl/register_file.sv|REG_CHARGE_MIN: charge_min <= held_data[SUM_BITS-1:0];|REG_CHARGE_MIN: charge_min <= held_data[SUM_BITS:1];|write_data_shifted
rtl/register_file.sv|floor_read <= (held_address == REG_CHARGE_MIN) ? charge_min : '0;|floor_read <= charge_min;|read_back_at_every_address
rtl/spv_pkg.sv|REG_CHARGE_MIN = 8'h30;|REG_CHARGE_MIN = 8'h38;|register_at_0x38
# top: the wiring
rtl/spv_slice.sv|32'(floor_read))|32'(floor_read) << 1)|read_back_shifted
rtl/spv_slice.sv|32'(floor_read))|32'(0))|read_back_dropped
rtl/spv_slice.sv|    .charge_min          (charge_min),|    .charge_min          ('0),|floor_not_wired
