s/if (result == JD_E_TIMEOUT \&\& side_effects(address))/if (result == JD_E_TIMEOUT \&\& side_effects(address) \&\& attempt > 0)/
