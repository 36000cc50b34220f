# cap_clk straight from its cell, without the delay that makes its lead over the lanes
set link_lead_stages 0
