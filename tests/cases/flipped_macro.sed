# Turn channel 0's high value macro to face up, away from its compare channel
/u_channel0\..*u_value_high\..* RM_IHPSG13_2P_256x32_c2_bm_bist /s/) FS ;/) N ;/
