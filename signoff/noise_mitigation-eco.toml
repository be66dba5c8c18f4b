include = ["signoff/noise_mitigation.limits.toml", "signoff/feed_points.toml"]
design = "eco/design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the saturation of one counter put back into the patched copy; the wrap run
# then reads 255 where the model has wrapped
[[fault]]
name = "missed_held_at_255"
build = '''sed -i "s/if (new_miss\[l\]) begin/if (new_miss[l] \&\& miss_count[l] != 8'hff) begin/" build/eco/src/rtl/capture_buffer.sv'''
fails = "bench"
