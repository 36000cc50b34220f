# an fclk_b insertion limit below the receiver strip's tree
dict set clock_insertion_limits fclk_b 1.0
