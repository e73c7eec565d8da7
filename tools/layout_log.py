# ============================================================================
# layout_log.py
# Router log lines that the reports read
# ============================================================================

import re

# laypnr 0.25.0 messages, by what the reports take from them
PATTERNS = {
    "setup search":   re.compile(r"\bRSZ-009[48]\]"),
    "hold inserted":  re.compile(r"\bRSZ-0032\] Inserted (\d+) hold buffers"),
    "setup final":    re.compile(r"\s*final\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*[-+]?[\d.]+%"),
    "taken back":     re.compile(r"\bRSZ-9930\]"),
    "buffers removed": re.compile(r"\bRSZ-0059\] Removed (\d+) buffers"),
    "buffers":        re.compile(r"\bRSZ-0038\] Inserted (\d+) buffers in \d+ nets"),
    "ties":           re.compile(r"\bRSZ-9912\].* added (\d+),"),
    "tree buffers":   re.compile(r"\bCTS-0018\]\s+Created (\d+) clock buffers"),
    "placement pass": re.compile(r"\bGPL-0100\] Timing-driven iteration at (\d+), virtual: (\w+)"),
    "placement slack": re.compile(r"\bGPL-0106\] Timing-driven: worst slack (\S+)"),
    "rebuilt cones":  re.compile(r"\bRSZ-9903\] Rebuilt (\d+) cones"),
    # The setup repair's near-miss pass prints its table and counts (RSZ-0094
    # to RSZ-9903, RSZ-0032 among them) only under repair_timing -verbose.
    # Without that option its RSZ-9940 line is the only sign that it ran.
    "near miss":      re.compile(r"\bRSZ-9940\] A near miss is worth more"),
    "command end":    re.compile(r"\bLPN-0001\] \w+: wall"),
}
