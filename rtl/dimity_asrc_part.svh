// ====================================================================
// dimity_asrc_part.svh
// Part selection: eight-tap block or six-tap part
// ====================================================================

`ifndef DIMITY_ASRC_PART_SVH
`define DIMITY_ASRC_PART_SVH

// The six-tap part is built with DIMITY_ASRC_T6 defined. The define
// picks the top's name (for the benches, the top writes it out), its tap
// count and the coefficient macro wrapper, so that every instance path
// below the top is the same in both parts.
`ifdef DIMITY_ASRC_T6
`define DIMITY_ASRC_TOP  dimity_asrc_t6
`define DIMITY_ASRC_TAPS 6
`define DIMITY_COEF_SRAM sram_1p_256x48
`else
`define DIMITY_ASRC_TOP  dimity_asrc
`define DIMITY_ASRC_TAPS 8
`define DIMITY_COEF_SRAM sram_1p_256x64
`endif

`endif
