# Aucuba-SPP implementation settings shared by the chip, its trials and its
# metal-only variants: views, corners, modes, crossings and scan. Sets no
# design, files, frozen layout or workload.
include = ["signoff/aucuba.limits.toml", "signoff/aucuba_common.toml"]

# Event banks
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_models.sv"]
