# ECO 2 with the clip enable routed from the working copy's inverted
# output straight to the switched muxes, past its input gate
s/\.A0(eco2_clip_enable)/.A0(eco2_clip_enable_aon)/
