# laypnr settings for repair_design at global route

# laypnr's repair sharpens the edges of every net into or over a hardened block against crosstalk
# (RSZ-9972), which no limit of ours asks for: at the top that was 12,069 buffers.
set_signoff_parts -noise_cures 0
