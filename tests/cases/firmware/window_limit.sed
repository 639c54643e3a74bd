s/microseconds > JD_WINDOW_MAX)/microseconds > JD_WINDOW_MAX + 1)/
