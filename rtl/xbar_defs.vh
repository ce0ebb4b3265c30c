// ----------------------------------------------------------------------------
// xbar_defs.vh : sizes shared by hub and quads
// ----------------------------------------------------------------------------

// Requester queue depth in each quad, credits per requester per quad
`define XBAR_QUEUE_DEPTH 4

// Read tag is the reorder slot, so reads outstanding per stream = 2**TAG_WIDTH
`define XBAR_TAG_WIDTH 4
`define XBAR_READ_CREDITS 16
