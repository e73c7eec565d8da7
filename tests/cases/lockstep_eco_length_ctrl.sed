# ============================================================================
# lockstep_eco_length_ctrl.sed
# CTRL_ERROR on every write-back length error
# ============================================================================

s/response_status = response_error ? STATUS_CTRL_ERROR : (lookup_length_error ? STATUS_LENGTH_ERROR : STATUS_OK);/response_status = (response_error | lookup_length_error) ? STATUS_CTRL_ERROR : STATUS_OK;/
