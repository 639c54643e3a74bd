#ifndef JOLOF_H
#define JOLOF_H

#include <stddef.h>
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* results */
#define JD_OK           0
#define JD_E_RANGE      (-1)
#define JD_E_ADDRESS    (-2)
#define JD_E_TIMEOUT    (-3)
#define JD_E_IN_RESET   (-4)
#define JD_E_COMMAND    (-5)
#define JD_E_STATUS     (-6)
#define JD_E_TRANSPORT  (-7)
#define JD_E_ID         (-8)
#define JD_E_ARGUMENT   (-9)
#define JD_E_BUSY       (-10)

/* retry rule: attempts of one access, and the sleep between them */
#define JD_RETRY_LIMIT     8u
#define JD_RETRY_SLEEP_US  10u

/* bounded waits: polls of a register, and the sleep between them */
#define JD_POLL_SLEEP_US     10u
#define JD_CORE_RESET_POLLS  100u
#define JD_CLEAR_POLLS       100u
#define JD_LANE_RESET_POLLS  1000u
#define JD_MDIO_POLLS        100u
#define JD_PLL_POLLS         1000u

/* Assumed time from a PHY's reset release until it answers MDIO. The figure
   belongs to the PHY on the board and is not checked by this library. */
#define JD_PHY_WAIT_US  100000u

typedef int (*jd_transaction_fn)(void *context,
                                 const uint8_t *out, size_t out_bytes,
                                 size_t dummy_bytes,
                                 uint8_t *in, size_t in_bytes);

typedef void (*jd_sleep_fn)(void *context, uint32_t microseconds);

typedef struct jd_device {
    jd_transaction_fn transaction;
    jd_sleep_fn sleep;
    void *context;
} jd_device;

typedef struct jd_range {
    uint16_t offset;
    uint16_t length;
    int from_layer3;
} jd_range;

/* settings that jd_bring_up_config writes, by default the reset values */
typedef struct jd_config {
    uint32_t window_us;
    uint32_t max_frame;
    uint32_t lane_enable;
    uint32_t mask[8];
    uint32_t egress[8];
    jd_range range_a[8];
    jd_range range_b[8];
    unsigned link_source[2];
    unsigned tool_phy[2];
    uint32_t irq_enable;
} jd_config;

void jd_init(jd_device *device, jd_transaction_fn transaction, jd_sleep_fn sleep, void *context);

/* register access
   A write to RESET, EVENTS or MDIO_CMD that answers ST_TIMEOUT is not repeated,
   because it may have been done; jd_write returns JD_E_TIMEOUT and the caller
   reads back. */
int jd_read(jd_device *device, uint16_t address, uint32_t *value);
int jd_write(jd_device *device, uint16_t address, uint32_t value);
int jd_check_id(jd_device *device, uint32_t *id);

/* counters */
int jd_read_counter(jd_device *device, unsigned index, uint64_t *value);
int jd_lane_counter(jd_device *device, unsigned lane, unsigned event, uint64_t *value);
int jd_port_counter(jd_device *device, unsigned port, unsigned event, uint64_t *value);
int jd_table_counter(jd_device *device, unsigned event, uint64_t *value);

/* configuration */
int jd_set_window(jd_device *device, uint32_t microseconds);
int jd_set_max_frame(jd_device *device, uint32_t bytes);
int jd_set_mask(jd_device *device, unsigned lane, uint32_t mask_bits);
int jd_set_egress(jd_device *device, unsigned lane, uint32_t ports);

/* byte ranges */
int jd_stage_ranges(jd_device *device, unsigned lane, const jd_range *range_a, const jd_range *range_b);
int jd_apply_ranges(jd_device *device, uint32_t lanes);
int jd_read_applied(jd_device *device, unsigned lane, jd_range *range_a, jd_range *range_b);

/* lanes and resets */
int jd_set_lane_enable(jd_device *device, uint32_t lanes);
/* hold nonzero leaves the lanes held; zero resets them and waits until they
   are back in service */
int jd_lane_reset(jd_device *device, uint32_t lanes, int hold);
int jd_core_reset(jd_device *device);
int jd_clear_table(jd_device *device);

/* tool ports and MDIO */
int jd_set_link_source(jd_device *device, unsigned port, unsigned source);
int jd_set_tool_phy(jd_device *device, unsigned port, unsigned phy);
int jd_mdio_read(jd_device *device, unsigned phy, unsigned reg, uint16_t *value);
int jd_mdio_write(jd_device *device, unsigned phy, unsigned reg, uint16_t value);

/* bring-up after a board reset */
void jd_default_config(jd_config *config);
int jd_bring_up(jd_device *device);
int jd_bring_up_config(jd_device *device, const jd_config *config);

const char *jd_result_name(int result);

#ifdef __cplusplus
}
#endif

#endif
