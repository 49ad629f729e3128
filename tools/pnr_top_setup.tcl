# no buffering against crosstalk on nets into or over the lanes, which no limit asks for and which
# filled the spine with buffers after global routing
set_signoff_parts -noise_cures 0
