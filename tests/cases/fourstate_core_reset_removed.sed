# Broken copy of the top for the four-state check: the core reset never acts.
# The reset port is renamed and the internal core_rst_n is tied inactive.
s/^\(  input  logic  *\)core_rst_n,/\1core_rst_n_unused,/
/^);$/a\
\
  wire core_rst_n = 1'b1;
