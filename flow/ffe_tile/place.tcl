# setup repair with placement parasitics, which the stock flow leaves to the
# clock tree stage; the detailed placement that follows legalizes its changes
repair_timing_helper -setup
