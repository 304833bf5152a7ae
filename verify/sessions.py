"""OpenROAD sessions"""

import os
import subprocess
import sys
import threading
import time

VERIFY_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_ROOT = os.path.dirname(VERIFY_DIR)


def run_corners(name, script, database, output, corners, threads, spef=None, extra_env=None, timeout=3600):
    """Run script once per corner, side by side, and return each corner's exit status."""
    spef = spef or {}
    sessions = [dict(label=corner, corner=corner, output=output, spef=spef.get(corner), env=extra_env) for corner in corners]
    return run_sessions(name, script, database, sessions, threads, timeout)


def run_sessions(name, script, database, sessions, threads, timeout=3600):
    """Start one OpenROAD session for each entry, side by side, and return each label's exit status."""
    per_session = max(1, threads // len(sessions))
    runs = {}
    for session in sessions:
        label, output = session["label"], session["output"]
        os.makedirs(output, exist_ok=True)
        env = dict(os.environ)
        env.update(VERIFY_NAME=name, VERIFY_CORNER=session["corner"], VERIFY_DB=os.path.abspath(database), VERIFY_OUT=os.path.abspath(output))
        env.pop("VERIFY_SPEF", None)
        if session.get("spef"):
            env["VERIFY_SPEF"] = os.path.abspath(session["spef"])
        env.update(session.get("env") or {})
        log_path = os.path.join(output, f"{name}.{label}.log")
        command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(per_session), os.path.join(VERIFY_DIR, script)]
        log = open(log_path, "w")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=env, text=True, cwd=PROJECT_ROOT)
        reader = threading.Thread(target=_follow, args=(process, log, name), daemon=True)
        reader.start()
        runs[label] = (process, reader, log, log_path)
        print(f"{name}: {label}: session started, log {log_path}", flush=True)

    status = {}
    deadline = time.time() + timeout
    for label, (process, reader, log, log_path) in runs.items():
        try:
            status[label] = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            status[label] = "timeout"
            print(f"{name}: {label}: session stopped after {timeout} s", flush=True)
        reader.join()
        log.close()
        if status[label] != 0:
            print(f"{name}: {label}: session ended with {status[label]}, last lines of {log_path}:", flush=True)
            with open(log_path) as handle:
                for line in handle.readlines()[-15:]:
                    print(f"    {line.rstrip()}", flush=True)
    return status


def read_setup(name, output, corner):
    """Return how a session loaded its corner: clocks and parasitics."""
    path = os.path.join(output, f"{name}.{corner}.setup")
    if not os.path.isfile(path):
        return {}
    with open(path) as handle:
        return dict(line.rstrip("\n").split(" ", 1) for line in handle if " " in line)


def _follow(process, log, name):
    # Echo the session's own progress lines and errors, keep everything in the log
    for line in process.stdout:
        log.write(line)
        if line.startswith(f"{name}:") or line.startswith("[ERROR") or line.startswith("Error"):
            print(line.rstrip(), flush=True)


def finish(name, failures):
    if failures:
        for failure in failures:
            print(f"{name}: MISS {failure}")
        print(f"{name}: FAIL")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)
