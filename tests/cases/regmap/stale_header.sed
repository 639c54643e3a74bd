s/^#define JD_REG_TIME  *0x0006u$/#define JD_REG_TIME                         0x0007u/
