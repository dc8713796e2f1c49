# Stage SDC back to the flow set
mode_slack_table "slack after global routing and its repair"
mode_timing_end
