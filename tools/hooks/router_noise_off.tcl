# Global routing hook of the top: no buffering against crosstalk
# The repair after global routing also buffers nets against crosstalk, which no limit of the
# specification asks for. At the top that took over 32,000 buffers and overflowed the routing.
set_signoff_parts -noise_cures 0
