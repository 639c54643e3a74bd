s/if ((\*status \& JD_MDIO_STATUS_BUSY_MASK) == 0)/if ((*status \& JD_MDIO_STATUS_BUSY_MASK) == 0 || poll > 0)/
