# Flow settings of the small scan case that the scan trace reads
export SCAN_SYNC_FIRST_STAGES := u_mgmt_sync.stage_0*
