# Deliberate fault for the lockstep: INVERT_Q turns Q at -32768 into -32768 instead of +32767
s/(value == 16'h8000) ? 16'h7FFF :/(value == 16'h8000) ? 16'h8000 :/
