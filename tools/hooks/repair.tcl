# laypnr also buffers nets against crosstalk, which no limit of the block asks for
set_signoff_parts -noise_cures 0
