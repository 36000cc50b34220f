# the tree stage without the interface delays: cap_clk straight from its cell, each receive lane
# straight from its pad
set link_lead_stages 0
set rx_lane_trim {}
