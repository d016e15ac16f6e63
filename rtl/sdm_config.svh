`ifndef SDM_CONFIG_SVH
`define SDM_CONFIG_SVH

// configuration
// the 16-lane derivative is built with SDM_TWO_LANES defined; its levels carry names of
// their own, so that views of the two partitions never meet under one name
`ifdef SDM_TWO_LANES
`define SDM_LANES 2
`define SDM_PARTITION sdm_partition_2lane
`define SDM_TOP frombork_sdm_16lane
`else
`define SDM_LANES 1
`define SDM_PARTITION sdm_partition
`define SDM_TOP frombork_sdm
`endif

`endif
