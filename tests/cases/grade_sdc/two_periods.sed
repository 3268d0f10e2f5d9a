/^set period /p
