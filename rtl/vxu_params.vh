// ============================================================================
// vxu_params.vh : shared sizing parameters of the unit
// ============================================================================

// Issue queue entries per queue and lane (16 to 28)
`define VXU_IQ_ENTRIES 20

// Load buffer entries per lane
`define VXU_LOAD_ENTRIES 8

// Store FIFO entries per lane in the port block
`define VXU_STORE_ENTRIES 4

// Completion credits loaded at reset
`define VXU_CMPL_CREDITS 16
