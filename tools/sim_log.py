"""Error reports in the simulator's log"""

import re

REPORT = re.compile(r"^ERROR: (?P<source>\S+?):(?P<line>\d+): (?P<text>.*)$")
PLACE = re.compile(r"^\s+Time: (?P<time>\d+)\s+Scope: (?P<scope>\S+)\s*$")
CONCURRENT = "[ProcAssertFail]"


def error_reports(lines):
    """The simulator's error reports, each with its source line, scope and time in the simulator's precision,
    and the report lines that could not be read."""
    reports = []
    unread = []
    index = 0
    while index < len(lines):
        line = lines[index]
        report = REPORT.match(line)
        if not line.startswith("ERROR"):
            index += 1
            continue
        place = PLACE.match(lines[index + 1]) if report and index + 1 < len(lines) else None
        if not place:
            unread.append(line)
            index += 1
            continue
        reports.append({
            "source": report["source"],
            "line": int(report["line"]),
            "text": report["text"],
            "assertion": report["text"].startswith(CONCURRENT),
            "scope": place["scope"],
            "time": int(place["time"]),
        })
        index += 2
    return reports, unread


def bench_lines(lines):
    """The lines that the bench printed, without the simulator's reports and notes."""
    return [line for line in lines
            if line.strip() and not line.startswith(("ERROR", "poppy:")) and not PLACE.match(line)]
