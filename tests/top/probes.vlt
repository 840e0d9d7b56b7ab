// ============================================================================
// probes.vlt
// Internal signals read by the top-level bench
// ============================================================================
`verilator_config

public_flat_rd -module "flagtail_top" -var "reset_sample"
public_flat_rd -module "flagtail_top" -var "sample_count"
public_flat_rd -module "flagtail_top" -var "symbol_count"
public_flat_rd -module "flagtail_top" -var "sample_epoch"
