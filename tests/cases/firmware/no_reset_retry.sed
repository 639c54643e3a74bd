s/return result == JD_E_IN_RESET || result == JD_E_TIMEOUT;/return result == JD_E_TIMEOUT;/
