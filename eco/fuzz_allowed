# Hunks of the eco/ patches that may apply with fuzz (scripts/eco/apply_patches.sh).
# patch                 file              hunk  fuzz  reason
b0_model_bench.patch    tb/fmc_enc_tb.sv  1     1     the hunk's first line of context is an earlier wording of the comment above FRAME_RETIRE_SLACK; the testbench's comment now follows interface section 6, and both files are locked
